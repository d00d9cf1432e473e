# ==========================================================================
#  spare_flops.tcl   Placed database with tied-off spare and stray flops
# ==========================================================================
source flow/kit.tcl
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_master  [[ord::get_db] findMaster [lindex $tie_low 0]]

# Flops on one tie net
set names {spare_case_000_sdfrbpq_1_0 spare_case_001_sdfrbpq_1_0}
if {[info exists ::env(CASE_STRAY)]} {
  lappend names $::env(CASE_STRAY)
}
set net [odb::dbNet_create $block spare_case_low_0]
set tie [odb::dbInst_create $block $tie_master spare_case_tielo_0]
[$tie findITerm [lindex $tie_low 1]] connect $net
foreach name $names {
  set inst [odb::dbInst_create $block $flop_master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

write_db $::env(CASE_OUT)
