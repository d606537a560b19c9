# Layout picture from a stage's DEF, without the supply grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PICTURE_PNG)
