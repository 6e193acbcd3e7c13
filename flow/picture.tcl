# ============================================================
# picture.tcl : layout picture of a placed stage
# ============================================================

source [file join [file dirname [info script]] lib.tcl]

foreach lef [flow_setting FLOW_LEFS] {
  read_lef [flow_require_file $lef]
}
read_def [flow_require_file [flow_setting FLOW_DEF]]

save_image -resolution [flow_setting FLOW_IMAGE_RESOLUTION 2.0] [flow_setting FLOW_IMAGE]
