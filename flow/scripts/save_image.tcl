# Molonglo-FPC layout picture of one stage, supply straps hidden
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
