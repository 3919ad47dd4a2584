# ============================================================================
# pins.tcl  Pin regions by interface and edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_box {master_name instance} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${instance}\[./\]u_macro\$" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "pins: no $master_name named $instance/u_macro"
}

set frame_store [sram_box fakeram_256x64 u_frame_store]
set spectrum0   [sram_box fakeram_256x128 u_spectrum0]
set spectrum1   [sram_box fakeram_256x128 u_spectrum1]

set die_top    [microns [$die yMax]]
set die_right  [microns [$die xMax]]
set middle_x   [expr {$die_right / 2.0}]
set middle_y   [expr {$die_top / 2.0}]

# ----------------------------------------------------------------------------
# West, input stream above the frame store
# ----------------------------------------------------------------------------

set in_bottom [expr {[microns [$frame_store yMax]] + 2.0}]
set_io_pin_constraint -region left:$in_bottom-$die_top \
    -pin_names {in_tdata[*] in_tvalid in_tready in_tuser in_tlast}

# ----------------------------------------------------------------------------
# East, gate stream above the output stream
# ----------------------------------------------------------------------------

set_io_pin_constraint -region right:$middle_y-$die_top \
    -pin_names {x2_tdata[*] x2_tvalid x2_tready x2_tlast}
set_io_pin_constraint -region right:0-$middle_y \
    -pin_names {out_tdata[*] out_tvalid out_tready out_tlast}

# ----------------------------------------------------------------------------
# North, register port between the spectrum banks
# ----------------------------------------------------------------------------

set cfg_left  [microns [$spectrum0 xMax]]
set cfg_right [microns [$spectrum1 xMin]]
set_io_pin_constraint -region top:$cfg_left-$cfg_right \
    -pin_names {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}

# ----------------------------------------------------------------------------
# South, clock at the centre, then reset and test
# ----------------------------------------------------------------------------

set clk_left  [expr {$middle_x - 1.0}]
set clk_right [expr {$middle_x + 1.0}]
set_io_pin_constraint -region bottom:$clk_left-$clk_right -pin_names {clk}

set test_left [microns [$frame_store xMax]]
set_io_pin_constraint -region bottom:$test_left-$die_right \
    -pin_names {rst_n scan_en test_mode scan_in[*] scan_out[*]}
