# torus_ingress pin order

# Bits of a bus from low to high
proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Each row names an edge, the strip column the pins sit over, and the pins in order.
# South and north pins run west to east, east pins run south to north.
set pin_order {}

# South edge, link layer
lappend pin_order [list south slice1 [bus link_flit_data 64 127]]
lappend pin_order [list south slice0 [bus link_flit_data 0 63]]
lappend pin_order [list south control [concat \
  link_flit_valid [bus link_flit_vc 0 2] link_flit_head link_flit_tail \
  link_credit_valid [bus link_credit_vc 0 2] link_ready]]
lappend pin_order [list south slice2 [bus link_flit_data 128 191]]
lappend pin_order [list south slice3 [bus link_flit_data 192 255]]

# North edge, crossbar and broadcasts
lappend pin_order [list north slice1 [bus xbar_flit_data 64 127]]
lappend pin_order [list north slice0 [bus xbar_flit_data 0 63]]
lappend pin_order [list north control [concat \
  xbar_flit_valid [bus xbar_flit_port 0 2] [bus xbar_flit_vc 0 2] \
  xbar_flit_head xbar_flit_tail xbar_flit_release \
  [bus xbar_req_valid 0 7] [bus xbar_req_port 0 23] [bus xbar_req_vc 0 23] xbar_port_up \
  xbar_release_valid [bus xbar_release_port 0 2] [bus xbar_release_vc 0 2] \
  [bus bcast_credit_valid 0 7] [bus bcast_credit_vc 0 23] \
  [bus bcast_port_credit_valid 0 7] [bus bcast_port_credit_port 0 23] \
  [bus bcast_vc_busy 0 63] [bus bcast_vc_wanted 0 63] [bus bcast_vc_owner 0 191]]]
lappend pin_order [list north slice2 [bus xbar_flit_data 128 191]]
lappend pin_order [list north slice3 [bus xbar_flit_data 192 255]]

# East end, scan, clocks, resets and AXI4-Lite
lappend pin_order [list east east [concat \
  [bus scan_in 0 15] scan_en rst_core_n clk_core clk_axi rst_axi_n \
  axi_awvalid [bus axi_awaddr 0 11] [bus axi_awprot 0 2] axi_awready \
  axi_wvalid [bus axi_wdata 0 31] [bus axi_wstrb 0 3] axi_wready \
  axi_bvalid [bus axi_bresp 0 1] axi_bready \
  axi_arvalid [bus axi_araddr 0 11] [bus axi_arprot 0 2] axi_arready \
  axi_rvalid [bus axi_rdata 0 31] [bus axi_rresp 0 1] axi_rready \
  [bus scan_out 0 15]]]
