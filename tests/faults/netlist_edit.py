#!/usr/bin/env python3
# Netlist and DEF edits for planted faults
# This is a deliberate test bug helper: it damages built files in the copy of
# the project that the sign-off faults check makes.

import os
import re
import sys


# Refuse to damage the working build
# In the working checkout build/ is a link to the shared build folder. The
# faults check copies it into a real folder, so a link means the wrong tree.
def guard():
    if os.path.islink("build"):
        sys.exit("faults: build/ is a link, so this is the working checkout, not a copy: nothing planted")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"faults: {path} is missing")
    with open(path) as handle:
        return handle.read()


# Write through a new file, so that a hard-linked copy keeps its original.
def write(path, text):
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


# Return the text of one cell instance of a flat netlist, with its span.
def instance(text, pattern):
    match = re.search(r"^ (\S+) (" + pattern + r")\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"faults: no instance matching {pattern!r}")
    return match


# Connect one pin of an instance to another net or constant.
def reconnect(text, match, pin, net):
    body = match.group(3)
    new_body, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"faults: {match.group(2)} has no single pin {pin}")
    start, end = match.span(3)
    return text[:start] + new_body + text[end:]


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(3))
    if not found:
        sys.exit(f"faults: {match.group(2)} has no pin {pin}")
    return found.group(1)
