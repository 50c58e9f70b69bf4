# Fence members for repair cells

# Put every free cell left inside a fence into the fence's group
# Port buffers from global placement and repair buffers join no group, and the legalizer
# would push those inside an exclusive fence out of it, away from the nets they serve.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] != 1} {
    utl::error FLW 941 "region [$region getName] has [llength $groups] groups, expected one"
  }
  set boxes [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
          && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        [lindex $groups 0] addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 942 "$joined free cells joined [$region getName]"
}

# Join the supply pins of new cells
global_connect
