# outline
set die_area {0 0 3190 2000}
set core_area {10 10 3180 1990}

# pins
set pin_sizes {
  bottom {met2 {0.28 1.0} met4 {0.3 1.2}}
  left {met3 {1.0 0.3}}
  right {met3 {1.0 0.3}}
}
set pin_groups {
  {bottom {met2 met4} 1380 1588 {span_data span_valid span_ready}}
  {bottom {met4} 1590 1600 {clk rst_n}}
  {bottom {met2 met4} 1602 1700 {run_data run_valid run_ready}}
  {left {met3} 20 290 {
    pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr
  }}
  {right {met3} 20 80 {scan_en test_mode scan_in scan_out}}
}
set centre_clock_pin {}

# lanes in a row along the north edge, 750 x 480 on a 780 pitch
set lane_pattern {u_lane(\d+)}
set lane_count 4
set lane_x 50
set lane_y 1500
set lane_pitch 780
set lane_width 750

# link words in row a, mirrored so that port 0 faces the spine strip, and
# depth words in row b, upright so that port 1 faces the capture flops between the rows
set sram_rows {
  {{u_sram_link(\d+)\.u_macro} 823.5 MX}
  {{u_sram_depth(\d+)\.u_macro} 297 R0}
}
set sram_total 8

# the lane band above the spine strip has no rows, so its channels stay plain
set rowless_regions {
  {10 1490 3180 1990}
}

# rows within the halo of a macro are cut by the tap stage
set macro_halo 5

# placed cells over the core less the macros
set utilization_limit 70
