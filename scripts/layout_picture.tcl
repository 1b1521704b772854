# Picture of a DEF: CDE_DEF in, CDE_PICTURE out, CDE_RESOLUTION in um a pixel (0.1), CDE_AREA {x0 y0 x1 y1} in um

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_32x46 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(CDE_DEF)
set resolution 0.1
if {[info exists ::env(CDE_RESOLUTION)]} {
  set resolution $::env(CDE_RESOLUTION)
}
if {[info exists ::env(CDE_AREA)]} {
  save_image -resolution $resolution -area $::env(CDE_AREA) $::env(CDE_PICTURE)
} else {
  save_image -resolution $resolution $::env(CDE_PICTURE)
}
