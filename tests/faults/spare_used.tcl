# Spare taken into use
# This is a deliberate test bug for the spare-cell report: one input of a
# spare NAND gate is moved off its cluster's tie net onto a register's
# output, as a metal change would, with no new record.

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
set database build/puttyroot/layout/final.odb
read_db $database
set block [ord::get_db_block]

# Pick the first spare NAND gate and a register's output net
set spare {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_nand2x1_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "faults: no spare NAND gate in $database"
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
write_db $database
puts "faults: [$spare getName]/A moved onto [$net getName] in $database"
