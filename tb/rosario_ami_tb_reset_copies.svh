// Every module input that takes a reset_sync output, or an AND of them, which asserts at once.
// RESET_COPY(name, port, source at the top, clock of the port, pins: 1 rst_core_n, 2 rst_net_n, 4 presetn)
// A port whose copy asserts at a clock edge does not belong here, and a new asynchronous copy must be added.
// Every reset_sync whose retimed output has loads, with one port that takes that output.
// RETIMED_COPY(name, reset_sync instance, port, clock, pins of the instance's input)
// Every group of flops that can take a copy that asserts at once one edge after the rest of its register.
// SPLIT_REGISTER(name, width, flops, their loads out of reset, source at the top, clock, pins)

// CLK_CORE, transmit path
`RESET_COPY(store_intake, dut.u_transmit.u_store_intake.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(launch_queue_vc0, dut.u_transmit.g_vc[0].u_launch_queue.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(launch_queue_vc1, dut.u_transmit.g_vc[1].u_launch_queue.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(credit_coalescer, dut.u_transmit.u_credit_coalescer.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(credit_stage_core, dut.u_transmit.u_credit_stage.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(slot_buffer_flush, dut.u_transmit.u_slot_buffer.flush_n, dut.core_reset_n & dut.net_reset_core_retimed_n, clk_core, 1)
`RESET_COPY(staging_queue_flush, dut.u_transmit.u_staging_queue.reset_n, dut.core_reset_n & dut.net_reset_core_retimed_n, clk_core, 1)
`RESET_COPY(transmit_status_core, dut.u_transmit.u_transmit_status.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(transmit_status_flush, dut.u_transmit.u_transmit_status.flush_n, dut.core_reset_n & dut.net_reset_core_retimed_n, clk_core, 1)

// CLK_CORE, core ends of the crossings
`RESET_COPY(network_core, dut.u_network.core_reset_n, dut.core_reset_n, clk_core, 1)

// CLK_CORE, receive path; its own logic takes the ports of receive_path, its units their own
`RESET_COPY(receive_path_core, dut.u_receive.core_reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(receive_path_net, dut.u_receive.net_reset_core_n, dut.net_reset_core_n, clk_core, 2)
`RESET_COPY(receive_buffer, dut.u_receive.u_receive_buffer.reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(load_port, dut.u_receive.u_load_port.reset_n, dut.core_reset_n, clk_core, 1)

// CLK_CORE, core half of the table handshake
`RESET_COPY(table_access_core, dut.u_registers.u_table_access.core_reset_n, dut.core_reset_n, clk_core, 1)
`RESET_COPY(table_request_capture, dut.u_registers.u_table_access.u_request_capture.reset_n, dut.core_reset_n & dut.apb_reset_core_retimed_n, clk_core, 1)

// CLK_NET
`RESET_COPY(net_transmit_net, dut.u_network.u_net_transmit.net_reset_n, dut.net_reset_n, clk_net, 2)
`RESET_COPY(net_receive_crossing, dut.u_network.u_net_receive.crossing_reset_n, dut.crossing_reset_net_n, clk_net, 3)

// PCLK; the access sequencing takes the port of apb_registers, each register its own
`RESET_COPY(apb_registers, dut.u_registers.apb_reset_n, dut.apb_reset_n, pclk, 4)
`RESET_COPY(apb_node_id, dut.u_registers.u_node_id.reset_n, dut.apb_reset_n, pclk, 4)
`RESET_COPY(apb_credit_init, dut.u_registers.u_credit_init.reset_n, dut.apb_reset_n, pclk, 4)
`RESET_COPY(apb_credit_node, dut.u_registers.u_credit_node.reset_n, dut.apb_reset_n, pclk, 4)
`RESET_COPY(apb_handler_index, dut.u_registers.u_handler_index.reset_n, dut.apb_reset_n, pclk, 4)
`RESET_COPY(apb_read_data, dut.u_registers.u_read_data.reset_n, dut.apb_reset_n, pclk, 4)

// retimed flops, one for each pin in each clock that uses it
`RETIMED_COPY(core_reset, dut.u_core_reset_sync, dut.u_receive.core_reset_retimed_n, clk_core, 1)
`RETIMED_COPY(net_reset_core, dut.u_net_reset_core_sync, dut.u_transmit.net_reset_core_retimed_n, clk_core, 2)
`RETIMED_COPY(apb_reset_core, dut.u_apb_reset_core_sync, dut.u_registers.apb_reset_core_retimed_n, clk_core, 4)
`RETIMED_COPY(net_reset, dut.u_net_reset_sync, dut.net_reset_retimed_n, clk_net, 2)
`RETIMED_COPY(core_reset_net, dut.u_core_reset_net_sync, dut.u_network.u_net_transmit.core_reset_net_retimed_n, clk_net, 1)
`RETIMED_COPY(apb_reset, dut.u_apb_reset_sync, dut.u_registers.apb_reset_retimed_n, pclk, 4)

// split registers; the load response marks after its data term, the read and fetch stages not split
`SPLIT_REGISTER(load_response_marks, 4,
    {dut.u_receive.u_load_port.load_data_valid, dut.u_receive.u_load_port.load_data_empty,
     dut.u_receive.u_load_port.load_data_head, dut.u_receive.u_load_port.load_data_tail},
    {dut.u_receive.u_load_port.fetch_valid, dut.u_receive.u_load_port.fetch_valid & dut.u_receive.u_load_port.fetch_empty,
     dut.u_receive.u_load_port.head, dut.u_receive.u_load_port.tail},
    dut.core_reset_n, clk_core, 1)
