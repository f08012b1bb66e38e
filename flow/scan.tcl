# Scan flops (POST_FLOORPLAN_TCL)

# Swap every flop for its scan twin here: scan_replace crashes on IHP once the
# power grid exists.
scan_replace

# Scan enable
# We join every scan flop's enable to scan_en now, so that placement and
# repair see its real load. The scan inputs stay open until the chains are
# stitched by location after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $enable
  incr flops
}
utl::info FLW 841 "$flops scan flops, enables on scan_en, scan inputs not yet stitched."
