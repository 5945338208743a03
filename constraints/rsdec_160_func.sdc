# ---------------------------------------------------------------------------
# rsdec_160_func.sdc  Mission mode constraints, 160 MHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk    -period  6.250 [get_ports clk]
create_clock -name pt_clk -period  6.024 [get_ports pt_clk]
create_clock -name pclk   -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan shift and the reset bypass are held off in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
set core [at_mean_arrival clk]

# Codeword in (north)
set codeword_in [get_ports {in_valid in_data[*] in_rel[*] in_sop in_eop}]
set_input_delay  {*}$core -max 2.9 $codeword_in
set_input_delay  {*}$core -min 0.0 $codeword_in
set_output_delay {*}$core -max 2.9 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Corrected out (south)
set corrected_out [get_ports {out_valid out_data[*] out_rel[*] out_sop out_eop out_status[*]}]
set_input_delay  {*}$core -max 3.6 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 3.6 $corrected_out
set_output_delay {*}$core -min 0.0 $corrected_out

# Scan chains 0 to 5
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core -max 3.6 $core_scan_in
set_input_delay  {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.6 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ---------------------------------------------------------------------------
# Pass-through clock
# ---------------------------------------------------------------------------
set pass [at_mean_arrival pt_clk]

# Bus in (west) and out (east)
set_input_delay  {*}$pass -max 3.0 [get_ports {pt_in_data[*]}]
set_input_delay  {*}$pass -min 0.0 [get_ports {pt_in_data[*]}]
set_output_delay {*}$pass -max 3.3 [get_ports {pt_out_data[*]}]
set_output_delay {*}$pass -min 0.0 [get_ports {pt_out_data[*]}]

# Scan chain 6
set_input_delay  {*}$pass -max 3.6 [get_ports {scan_in[6]}]
set_input_delay  {*}$pass -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$pass -max 3.6 [get_ports {scan_out[6]}]
set_output_delay {*}$pass -min 0.0 [get_ports {scan_out[6]}]

# ---------------------------------------------------------------------------
# APB clock
# ---------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

# APB slave (south)
set apb_in  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb -max 9.0 $apb_in
set_input_delay  {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan chain 7
set_input_delay  {*}$apb -max 3.6 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
