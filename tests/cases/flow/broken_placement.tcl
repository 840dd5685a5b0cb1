read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set srams [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]

foreach sram $srams { $sram setPlacementStatus PLACED }

# one SRAM off the grid and the tracks, one on top of its neighbour, one out of the core
lassign [[lindex $srams 0] getLocation] x y
[lindex $srams 0] setLocation [expr {$x + 1}] [expr {$y + 7}]
lassign [[lindex $srams 2] getLocation] x y
[lindex $srams 1] setLocation [expr {$x - 5000}] $y
[lindex $srams 3] setLocation [expr {[[$block getCoreArea] xMax] - 10000}] $y

# a cell without its supply
set cell [lindex [$block getInsts] 100]
[$cell findITerm VDD] disconnect
foreach sram $srams { $sram setPlacementStatus LOCKED }
write_db $::env(CASE_OUT)
