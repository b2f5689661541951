source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

load_routed_stage 5_3_eco.odb $flow_build/5_3_eco.spef

# fill every free site; the cells carry only the rails
# the placer fills a gap with the threshold flavour of its neighbours' implant, so all three are given
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
# the stage report with the ECO's parasitics, read before the constraints; fill adds no wire
stage_report 6_final
