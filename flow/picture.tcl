# Picture of mvb's final database without the supply nets

read_db $::env(BACKEND_BUILD)/final.odb
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  "save_image -width 1600 $::env(BACKEND_BUILD)/final.png" \
  exit] "; "] false
