# Picture of a placed stage, read from its DEF

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# The grid would cover the cells, so the layers that carry it are left out.
set hidden {}
foreach layer {M1 M2 M5 M6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(PICTURE_FILE)
