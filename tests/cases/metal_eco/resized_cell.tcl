# ----------------------------------------------------------------------
# resized_cell.tcl    One used spare cell at another drive strength
# ----------------------------------------------------------------------

# The first spare that the edits connected whose master has a twin at
# drive 1 or 2. Its dont_touch mark is lifted for the swap, as the edit
# does for a connection.
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)([12])(_ASAP7_.*)$} $master -> stem drive tail]} continue
    set other [[ord::get_db] findMaster $stem[expr {3 - $drive}]$tail]
    if {$other eq "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $other
    $inst setDoNotTouch $kept
    puts "metal edit fault: $name resized from $master to [[$inst getMaster] getName]"
    break
}
