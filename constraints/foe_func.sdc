# core clock period in ps: 980 for A0, 943 for B0
set clk_period 980
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode
# scan shift and the reset bypass are not used in mission mode, so the test controls are held low
set_case_analysis 0 [get_ports scan_en]
# scan_mode low selects the synchronized resets; the clock gates of foe_lp take their test enable from scan_en
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# a timing model is written without the driver, which it would count into every arc
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have only a typical view, so their delays carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# mac interface
set mac_inputs [get_ports -filter "direction == input" mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$core_reference -max [expr {0.36 * $clk_period}] $mac_inputs
set_input_delay {*}$core_reference -min 0 $mac_inputs
set_output_delay {*}$core_reference -max [expr {0.36 * $clk_period}] $mac_outputs
set_output_delay {*}$core_reference -min 0 $mac_outputs

# host dma interface
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core_reference -max [expr {0.50 * $clk_period}] $dma_inputs
set_input_delay {*}$core_reference -min 0 $dma_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $clk_period}] $dma_outputs
set_output_delay {*}$core_reference -min 0 $dma_outputs

# scan ports
# scan_in and scan_out carry no mission data while scan_en is held low, and the specification budgets them
# only in shift mode. Their delays here are zero at both ends, so that the flow still repairs hold on the
# shift paths, and every path on them is bounded to one core period. A nonzero -max delay would count the
# reference register's clock arrival against that bound as well, which left the wire from scan_in to the
# first flop of a chain about 180 ps.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max 0 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 0 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_max_delay -ignore_clock_latency -from $scan_inputs $clk_period
set_max_delay -ignore_clock_latency -to $scan_outputs $clk_period

# apb interface
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# apb to core crossing
# pclk and clk are asynchronous, and every crossing goes through a two-flop synchronizer or is data held stable
# while its qualifying request is high, so the skew between bits is bounded to one core period and hold is not checked
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# hold across the asynchronous boundary has no meaning, the synchronizers and the handshake set the timing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# core to apb crossing
# the acknowledge is synchronized into pclk and the read data and status are held stable until it is seen,
# so their skew is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# hold across the asynchronous boundary has no meaning, the synchronizers and the handshake set the timing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn assert asynchronously at the reset synchronizers and are released through them,
# so only their delay to the synchronizers is bounded
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# removal at the synchronizers is covered by the two-flop release, not by the pin timing
set_false_path -hold -from [get_ports {rst_n presetn}]
