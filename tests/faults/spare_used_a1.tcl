# Spare taken into use on revision A1 without a record
# This is a deliberate test bug for the spare-cell report of revision A1:
# one input of a spare NAND gate that the patch's table does not list is
# moved off its cluster's tie net onto a register's output, as a metal
# change would, and the table is left as it is.

if {[file type build] eq "link"} {
  error "faults: build/ is a link, so this is the working checkout, not a copy: nothing planted"
}
foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]

# Read the names of the used spares
set listed {}
set table [open $::env(FAULT_SPARES)]
foreach line [split [read $table] \n] {
  dict set listed [string map {\\ {}} [lindex [split $line \t] 0]] 1
}
close $table

# Pick the first free spare NAND gate outside the table and a register's output net
set spare {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_c*_nand2x1_* $name] && ![dict exists $listed $name]
      && [string match spare_*_tie_lo [[[$inst findITerm A] getNet] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "faults: no free spare NAND gate outside $::env(FAULT_SPARES) in $database"
}
set net {}
foreach inst [$block getInsts] {
  if {[string match u_ecc_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
if {$net eq "" || $net eq "NULL"} {
  error "faults: no register output net in $database"
}

# Move the spare's first input onto it
# dont_touch is lifted for the edit and set again, so only the wiring shows.
set iterm [$spare findITerm A]
set tie_net [$iterm getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

# Write through a new file, so that a hard-linked copy keeps its original
write_db $database.fault
file rename -force $database.fault $database
puts "faults: [$spare getName]/A moved onto [$net getName] in $database, not listed in $::env(FAULT_SPARES)"
