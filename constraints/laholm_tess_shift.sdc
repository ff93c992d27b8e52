# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk] ;# ps, as the kit's Liberty
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Shift holds the scan enable high, which also opens every clock gate through
# its test enable. The chains then carry the only data that moves.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival core_clk]

set inputs [get_ports {patch_valid patch_data[*] patch_tag_ready index_ready vreq_valid[*] vreq_slot[*] vrel_valid vrel_ptr[*]}]
set outputs [get_ports {patch_ready patch_tag_valid patch_tag_data[*] index_valid index_count[*] index_data[*] vreq_ready vrd_valid[*] vrd_data[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains 0 to 6
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival fabric_clk]

set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 4000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 4000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# scan chain 7
set inputs [get_ports {scan_in[7]}]
set outputs [get_ports {scan_out[7]}]
set_input_delay {*}$fabric -max 4000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 4000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# CROSSINGS
# Chain 7 stays in the fabric domain, so only the bridge and reset hand-over
# cross here, through two-stage synchronizers. The bound is the functional one.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# synchronized, no hold relation
set_max_delay 889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# same bridge, other way
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# synchronized, no hold relation

# RESETS
# Both reset inputs are asynchronous to every clock and enter through a
# two-stage synchronizer. Each is given a zero arrival in its own domain only
# so that the timer traces it, then the wire to the first stage is bounded to
# one core period and has no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] ;# asynchronous, no hold relation
