proc bits {name first last} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
    return $names
}

# Read data is interleaved by bit: bit k of lanes 0 to 7 side by side.
proc lane_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        for {set lane 0} {$lane < 8} {incr lane} { lappend names "$name\[[expr {64 * $lane + $bit}]\]" }
    }
    return $names
}

# SOUTH, WEST TO EAST
set pin_order(south) [concat \
    patch_valid patch_ready [bits patch_data 0 91] \
    patch_tag_valid patch_tag_ready [bits patch_tag_data 0 34] \
    index_valid index_ready [bits index_count 0 3] [bits index_data 0 191] \
    [lane_bits vrd_data 0 31] \
    [bits vrd_valid 0 7] \
    [bits vreq_valid 0 7] [bits vreq_slot 0 87] vreq_ready \
    vrel_valid [bits vrel_ptr 0 10] \
    [lane_bits vrd_data 32 63]]

# WEST, SOUTH TO NORTH
set pin_order(west) [concat \
    ahb_hsel [bits ahb_haddr 0 11] [bits ahb_htrans 0 1] ahb_hwrite [bits ahb_hsize 0 2] \
    [bits ahb_hwdata 0 31] ahb_hready ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31] \
    fabric_rst_n fabric_clk core_clk core_rst_n \
    scan_en [bits scan_in 0 7] [bits scan_out 0 7]]

# North and east abut other blocks and carry no pins.
set pin_layers(south) {M5 M7}
set pin_layers(west) {M4 M6}
