# placed cpf with one tag RAM mirrored, a row in another's keep-out and one cluster pin on the east edge, which
# check_floorplan must refuse
read_db $::env(CPF_PLACED_DB)
set block [ord::get_db_block]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend rams $inst
    }
}
set mirrored [lindex $rams 0]
$mirrored setPlacementStatus PLACED
$mirrored setOrient MY

# ten sites of row next to another RAM, ending 0.46 um short of it, inside its 2 um keep-out
set ram_box [[lindex $rams 1] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block bad_row $site [expr {[$ram_box xMin] - 1000}] [$ram_box yMin] R0 HORIZONTAL 10 [$site getWidth]

set die [$block getDieArea]
set bterm [$block findBTerm cl0_req_valid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
$pin setPlacementStatus PLACED
odb::dbBox_create $pin $layer [expr {[$die xMax] - 400}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 24}]

# a VDD strap on M5 whose edge abuts a north pin
set bterm [$block findBTerm cl3_req_flit\[10\]]
set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M5] [expr {[$pin_box xMin] - 120}] [expr {[$pin_box yMin] - 2000}] \
    [$pin_box xMin] [$pin_box yMax] STRIPE

write_db [file join [pwd] bad_layout.odb]
