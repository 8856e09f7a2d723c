# Fences at legalisation

# Fence the new cells and clear the fences ahead of every legalisation in this session
# The flow legalises straight after its own repairs and the tree builder, whose new cells
# join no fence, and the detailed placer cannot move a stranger far enough out of an
# east-column channel.
if {[info commands detailed_placement_unfenced] == ""} {
  rename detailed_placement detailed_placement_unfenced
  proc detailed_placement {args} {
    source $::fence_strays_script
    detailed_placement_unfenced {*}$args
  }
}
set ::fence_strays_script [file join [file dirname [info script]] fence_strays.tcl]
