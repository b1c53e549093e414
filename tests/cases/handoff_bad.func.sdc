set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {core_clk}]
