# outline at about half utilization
set die_area {0 0 750 480}
set core_area {10 10 740 470}

# every pin on the south edge, which faces the spine, in the order of the
# node port below: sram port 0, allocation, port 1, spans, runs, strobes, test
set pin_sizes {
  bottom {met2 {0.28 1.0} met4 {0.3 1.2}}
}
set pin_groups {
  {bottom {met2 met4} 12 738 {
    p0_valid p0_write p0_addr p0_wdata p0_rdata
    alloc_request alloc_valid alloc_addr
    rd_valid rd_addr rd_data
    span_valid span_eot span_data span_credit
    run_valid run_data run_credit
    step busy
    rst_n scan_en test_mode scan_in scan_out
  }}
}

# The clock pin sits at the centre, where the top's tree ends. A frame of
# routing blockage keeps the lane's own met4 2.5 um clear of it: the top's
# router reaches a macro pin by a short met4 stub and a via4 beside the
# pin, which took 1.5 um of clearance in a one-lane test (1.4 failed with
# DRT-0073). The abstract's hole follows the met4 actually drawn there.
set centre_clock_pin {clk met4 375 240 1.6 2.5}

# no macros
set lane_pattern {}
set lane_count 0
set sram_rows {}
set sram_total 0
set rowless_regions {}
set macro_halo 0

# placed cells, scan and repair included, stay below the density at which
# met1 to met4 still route
set utilization_limit 70
