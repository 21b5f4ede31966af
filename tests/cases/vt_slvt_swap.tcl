# Threshold flavour case: a third of the cells swapped to SLVT

read_db $::env(CASE_INPUT)
set database [ord::get_db]

# Load the SLVT cells unless the database already has them
if {[$database findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Swap every third LVT cell to its SLVT twin, leaving the dont_touch clock cells alone
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst isDoNotTouch] || [incr count] % 3} continue
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "case: swapped $swapped of $count LVT cells to SLVT"
write_db $::env(CASE_OUTPUT)
