# Placement regions of the low outline, west to east in data-flow order: the
# APB front end at the west mouth, the output unit beside it over the Bayer
# pins' channel, binning and divider under the raw pair, and the window and
# chroma lanes in the rest of the band around them. Each line gives a
# region, a box of it (x in um, core edges where empty, and y as a share of
# the band's height) and the cell keys that it holds, first match first. A
# region of several lines has several boxes, and only its first line holds
# keys. The held configuration goes with its loads (@load).
set place_regions {
  @load   {}               {}         {u_cfg.shadow_cfg*}
  apb     {{} 320.0}       {0.0 1.0}  {u_regs.* u_cfg.* u_status.* u_apb_rst.*}
  output  {320.0 720.0}    {0.0 1.0}  {u_out.* u_gate_bay.*}
  front   {1449.0 2855.2}  {0.5 1.0}  {u_input.* u_frame.* u_bin.* u_div.* u_pix_rst.* u_raw.*}
  back    {720.0 {}}       {0.0 0.5}  {u_window.* u_chroma.* u_lb.* u_gate_*}
  back    {720.0 1449.0}   {0.5 1.0}  {}
  back    {2855.2 {}}      {0.5 1.0}  {}
}
