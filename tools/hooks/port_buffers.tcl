# Port buffers after the tree, for laypnr

# Keep a lone buffer behind each input from here on. The repairs after the
# tree had taken cfg_rst_n's away again (run 15).
set_opt_config -keep_port_buffers 1

# Buffer scan_en for its loads as well, although the functional constraints
# hold it constant. In shift mode seven of its pins saw 0.36 ns of slew
# against the library's 0.32 ns (run 15).
repair_design -case_ports
