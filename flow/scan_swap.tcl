# ----------------------------------------------------------------------------
# scan_swap.tcl
# Every flop to its scan twin, enable on scan_en
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df} $master_name]} {
    continue
  }
  set twin_name [regsub {^sg13g2_df} $master_name sg13g2_sdf]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  # The twin has two more pins, so it takes the flop's place as a new instance
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # Shift input holds the flop's own output until the chains are stitched,
  # which also gives each Q its final load
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr swapped
}
global_connect
puts "scan flops swapped: $swapped"
