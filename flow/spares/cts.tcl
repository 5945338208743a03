# ---------------------------------------------------------------------------
# cts.tcl  Clock trees of the 160 MHz grade with spare modules
# ---------------------------------------------------------------------------

source flow/grade/cts.tcl

# A spare flop is a sink of the tree, and only now may it be kept out of
# every later repair, since the tree builder stops on a dont_touch sink.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept spare flops dont_touch"

write_db  $build/4_cts.odb
write_def $build/4_cts.def
