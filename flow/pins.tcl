# Pin edges

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# AXI4 slave on the west edge, facing the request path
set_io_pin_constraint -region left:* -pin_names [port_names s_axi_*]

# flit links on the east edge, facing the link layer
set_io_pin_constraint -region right:* -pin_names [port_names {tx_* rx_*}]

# configuration, clocks, resets and scan on the south edge
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {s_axil_* core_clk cfg_clk core_rst_n cfg_rst_n scan_*}]
