set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_VIEWS)/dwc_tile.lef
read_def $::env(DEF_FILE)
save_image -width 800 $::env(IMAGE_FILE)
