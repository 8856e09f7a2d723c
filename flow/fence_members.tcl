# Fence members by load

# Add each unfenced cell whose loads all sit in one fence to that fence's group
# Synthesis names the wrappers' own logic and clock gates afresh when it flattens the
# design, and the resizer and the tree builder put new buffers in no group. Such a cell
# serves only one channel, so outside it the cell's net would leave the channel and come
# back. Registers stay where their own names put them. Chains join one stage a pass.
set block [ord::get_db_block]
set joined 0
for {set pass 1} {$pass <= 16} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] != "NULL" || [$inst isFixed] || [$master getType] != "CORE"} {
      continue
    }
    if {[$master isSequential] && ![string match *gcp_* [$master getName]]} {
      continue
    }
    set group ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        set group "NULL"
        break
      }
      foreach load [$net getITerms] {
        if {$load == $iterm} {
          continue
        }
        set load_group [[$load getInst] getGroup]
        if {$load_group == "NULL" || ($group != "" && $load_group != $group)} {
          set group "NULL"
          break
        }
        set group $load_group
      }
      if {$group == "NULL"} {
        break
      }
    }
    if {$group == "" || $group == "NULL" || [$group getRegion] == "NULL"} {
      continue
    }
    $group addInst $inst
    incr added
  }
  incr joined $added
  if {$added == 0} {
    break
  }
}
puts "Fences: $joined cells joined the channel whose wrappers alone they drive"
