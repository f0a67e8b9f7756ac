# ===========================================================================
# scan.tcl  Scan flop swap and clock gate test enables
# ===========================================================================

source flow/scripts/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# The kit's SDFH has the same D, CLK and QN as DFFHQN, plus SE and SI, so
# each flop is rebuilt in place under its own name and in its own group. SI
# stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if { $group ne "NULL" } {
    $group addInst $scan
  }
  incr swapped
}
puts "scan flops: $swapped"

# Clock gate test enables
# Synthesis ties SE of the gates that it infers low. They are joined to
# scan_en here, so that shift reaches their registers.
set opened 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "clock gates joined to scan_en: $opened"

# New cells join the supply nets
global_connect

write_db build/$level/7_scan.odb
