# ============================================================================
# pcp_func.sdc : functional mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty files.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# axi_clk is the chip's divide-by-two of clk with rising edges aligned at the
# ports, so the two clocks are timed together as synchronous.
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks axi_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates, drivers and limits
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Half the Liberty's 320 ps keeps slow-corner delays inside the measured
# table range. The clock limit at the slow corner gives about 60 ps at the
# typical corner.
set_max_transition 160 [current_design]
set_max_transition  75 -clock_path [all_clocks]
set_max_fanout      32 [current_design]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Link memory
set link_in  [get_ports {lmw?_ready lmr?_word*}]
set link_out [get_ports {lmw?_valid lmw?_addr* lmw?_word* lmr?_valid lmr?_addr*}]
set_input_delay  {*}$core_clock -max 410 $link_in
set_input_delay  {*}$core_clock -min   0 $link_in
set_output_delay {*}$core_clock -max 410 $link_out
set_output_delay {*}$core_clock -min   0 $link_out

# Enqueue and dequeue
set queue_in  [get_ports {enq?_valid enq?_queue* enq?_ptr* deq?_valid deq?_queue*}]
set queue_out [get_ports {enq?_ready deq?_ready deq?_rsp_*}]
set_input_delay  {*}$core_clock -max 365 $queue_in
set_input_delay  {*}$core_clock -min   0 $queue_in
set_output_delay {*}$core_clock -max 365 $queue_out
set_output_delay {*}$core_clock -min   0 $queue_out

# AXI4-Lite
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_clock -max 1000 $axi_in
set_input_delay  {*}$axi_clock -min    0 $axi_in
set_output_delay {*}$axi_clock -max 1000 $axi_out
set_output_delay {*}$axi_clock -min    0 $axi_out

# Scan
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay  {*}$core_clock -max 410 $scan_in
set_input_delay  {*}$core_clock -min   0 $scan_in
set_output_delay {*}$core_clock -max 410 $scan_out
set_output_delay {*}$core_clock -min   0 $scan_out

# Resets
# rst_n and axi_rst_n are asynchronous and feed only the first stage of their
# two-flop synchronizers. Their change has no phase to any register's clock,
# so their input delays count from the clock at the pin rather than from the
# tree's mean arrival, and the bound below then checks the wire from the pin
# to the first stage alone.
set_input_delay  -clock clk     -max 410 [get_ports rst_n]
set_input_delay  -clock clk     -min   0 [get_ports rst_n]
set_input_delay  -clock axi_clk -max 410 [get_ports axi_rst_n]
set_input_delay  -clock axi_clk -min   0 [get_ports axi_rst_n]

# A reset pin's change must reach its synchronizer within one period of the
# synchronizer's clock, so that it is caught at the next edge or the one after.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]

# An asynchronous reset pin has no hold requirement against either clock.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
