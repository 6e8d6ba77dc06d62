// Ringsted-MBIST top: four tiles, the record path into four capture banks, and the host link.
// Records go from each tile link into an input buffer, across the crossbar to the capture bank
// chosen by their key, through a merge buffer and into the capture SRAM. The host reaches the
// clk_bist side over a request and acknowledge crossing, and unloads capture banks through an
// asynchronous FIFO.
module mbist_top (
  input  logic        clk_bist,
  input  logic        clk_host,
  input  logic        rst_bist_n,
  input  logic        rst_host_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [31:0] host_out_data,
  input  logic        host_out_ready
);

  // Resets
  logic bist_reset_n;
  logic host_reset_n;
  logic crossing_reset_in_n;
  logic bist_crossing_sync_n;
  logic host_crossing_reset_n;
  logic [3:0] release_delay;
  logic bist_crossing_reset_n;
  logic bist_reset;
  logic host_reset;
  logic bist_crossing_reset;
  logic host_crossing_reset;

  assign crossing_reset_in_n = rst_bist_n & rst_host_n;

  mbist_reset_sync u_bist_reset_sync (
    .clk         (clk_bist),
    .reset_in_n  (rst_bist_n),
    .test_mode   (test_mode),
    .reset_out_n (bist_reset_n)
  );

  mbist_reset_sync u_host_reset_sync (
    .clk         (clk_host),
    .reset_in_n  (rst_host_n),
    .test_mode   (test_mode),
    .reset_out_n (host_reset_n)
  );

  mbist_reset_sync u_bist_crossing_reset_sync (
    .clk         (clk_bist),
    .reset_in_n  (crossing_reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (bist_crossing_sync_n)
  );

  mbist_reset_sync u_host_crossing_reset_sync (
    .clk         (clk_host),
    .reset_in_n  (crossing_reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (host_crossing_reset_n)
  );

  // The clk_bist side of the crossings stays in reset until it has seen the clk_host side go
  // into reset and come out again, so a short pulse can't release it while the clk_host side
  // still holds an old request. It then waits four more cycles, so that no cfg access reaches
  // a tile whose own reset pipeline still holds it.
  logic host_crossing_reset_seen;
  logic host_crossing_reset_synced;
  logic host_crossing_reset_passed;

  mbist_sync u_host_crossing_reset_to_bist (
    .clk      (clk_bist),
    .reset    (1'b0),
    .data_in  (~host_crossing_reset_n),
    .data_out (host_crossing_reset_synced)
  );

  always_ff @(posedge clk_bist) begin
    if (!bist_crossing_sync_n) begin
      host_crossing_reset_seen   <= 1'b0;
      host_crossing_reset_passed <= 1'b0;
    end else begin
      if (host_crossing_reset_synced) begin
        host_crossing_reset_seen <= 1'b1;
      end
      if (host_crossing_reset_seen && !host_crossing_reset_synced) begin
        host_crossing_reset_passed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_bist) begin
    if (!host_crossing_reset_passed) begin
      release_delay <= 4'b0000;
    end else begin
      release_delay <= {release_delay[2:0], 1'b1};
    end
  end

  assign bist_crossing_reset_n = test_mode ? crossing_reset_in_n : (bist_crossing_sync_n & release_delay[3]);

  assign bist_reset          = ~bist_reset_n;
  assign host_reset          = ~host_reset_n;
  assign bist_crossing_reset = ~bist_crossing_reset_n;
  assign host_crossing_reset = ~host_crossing_reset_n;

  // Tiles
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0]        rec_valid;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_ready;
  logic [3:0]        tile_busy;

  mbist_tile u_tile_0 (
    .clk_bist   (clk_bist),
    .rst_bist_n (bist_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .tile_id    (2'd0),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_ready  (rec_ready[0]),
    .tile_busy  (tile_busy[0])
  );

  mbist_tile u_tile_1 (
    .clk_bist   (clk_bist),
    .rst_bist_n (bist_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .tile_id    (2'd1),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_ready  (rec_ready[1]),
    .tile_busy  (tile_busy[1])
  );

  mbist_tile u_tile_2 (
    .clk_bist   (clk_bist),
    .rst_bist_n (bist_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .tile_id    (2'd2),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_ready  (rec_ready[2]),
    .tile_busy  (tile_busy[2])
  );

  mbist_tile u_tile_3 (
    .clk_bist   (clk_bist),
    .rst_bist_n (bist_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .tile_id    (2'd3),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_ready  (rec_ready[3]),
    .tile_busy  (tile_busy[3])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

  // Tile answers
  // Each tile's read data and read valid enter the top through a register of their own, which
  // the layout places by the tile's ports. The configuration master registers them again and
  // ORs them after that, so the run across the south band is register to register.
  logic [3:0][31:0] tile_answer_data;
  logic [3:0]       tile_answer_valid;

  for (genvar tile = 0; tile < 4; tile++) begin : g_answer
    logic [31:0] data;
    logic        valid;

    always_ff @(posedge clk_bist) begin
      data <= cfg_rdata[tile];
    end

    always_ff @(posedge clk_bist) begin
      if (bist_crossing_reset) begin
        valid <= 1'b0;
      end else begin
        valid <= cfg_rvalid[tile];
      end
    end

    assign tile_answer_data[tile]  = data;
    assign tile_answer_valid[tile] = valid;
  end

  // Input buffers
  logic [3:0][3:0]   head_request;
  logic [3:0][127:0] head_record;
  logic [3:0]        pop;
  logic [3:0]        buffer_occupied;
  logic [3:0]        beat;
  logic              all_occupied;

  for (genvar tile = 0; tile < 4; tile++) begin : g_input
    mbist_input_buffer #(
      .TILE (2'(tile))
    ) u_input_buffer (
      .clk          (clk_bist),
      .reset        (bist_reset),
      .scan_en      (scan_en),
      .rec_valid    (rec_valid[tile]),
      .rec_data     (rec_data[tile]),
      .rec_ready    (rec_ready[tile]),
      .head_request (head_request[tile]),
      .head_record  (head_record[tile]),
      .pop          (pop[tile]),
      .occupied     (buffer_occupied[tile]),
      .beat         (beat[tile])
    );
  end

  assign all_occupied = &buffer_occupied;

  // Crossbar, merge buffers and capture banks
  logic [3:0][3:0]   grant;
  logic [3:0][3:0]   bank_request;
  logic [3:0]        crossbar_valid;
  logic [3:0][127:0] crossbar_record;
  logic [3:0]        crossbar_full;
  logic [3:0]        merge_valid;
  logic [3:0][127:0] merge_record;
  logic [3:0]        merge_input_occupied;
  logic [3:0]        merge_pending;
  logic [3:0]        hit_event;
  logic [3:0]        full_event;
  logic [3:0][3:0]   unload_read_select;
  logic [3:0][31:0]  capture_read_word;
  logic [3:0][7:0]   capture_pointer;
  logic [3:0]        capture_full;
  logic [3:0]        capture_wrapped;
  logic [3:0]        write_event;
  logic [3:0]        drop_event;
  logic [3:0]        unload_read_enable;
  logic [7:0]        unload_read_address;
  logic              capturing;
  logic              flushing;
  logic              wrap_mode;
  logic              start;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int tile = 0; tile < 4; tile++) begin
        bank_request[bank][tile] = head_request[tile][bank];
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      pop[tile] = grant[0][tile] | grant[1][tile] | grant[2][tile] | grant[3][tile];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mbist_crossbar_port u_crossbar (
      .clk          (clk_bist),
      .reset        (bist_reset),
      .scan_en      (scan_en),
      .request      (bank_request[bank]),
      .head_record  (head_record),
      .all_occupied (all_occupied),
      .grant        (grant[bank]),
      .out_valid    (crossbar_valid[bank]),
      .out_record   (crossbar_record[bank]),
      .out_full     (crossbar_full[bank])
    );

    mbist_merge_buffer u_merge (
      .clk            (clk_bist),
      .reset          (bist_reset),
      .scan_en        (scan_en),
      .in_valid       (crossbar_valid[bank]),
      .in_record      (crossbar_record[bank]),
      .in_full        (crossbar_full[bank]),
      .flushing       (flushing),
      .out_valid      (merge_valid[bank]),
      .out_record     (merge_record[bank]),
      .input_occupied (merge_input_occupied[bank]),
      .pending        (merge_pending[bank]),
      .hit_event      (hit_event[bank]),
      .full_event     (full_event[bank])
    );
  end

  mbist_capture_bank u_capture_0 (
    .clk          (clk_bist),
    .reset        (bist_reset),
    .clear        (start),
    .wrap_mode    (wrap_mode),
    .write_valid  (merge_valid[0]),
    .write_record (merge_record[0]),
    .read_enable  (unload_read_enable[0]),
    .read_address (unload_read_address),
    .read_select  (unload_read_select[0]),
    .read_word    (capture_read_word[0]),
    .readback_pointer (capture_pointer[0]),
    .readback_full    (capture_full[0]),
    .readback_wrapped (capture_wrapped[0]),
    .write_event  (write_event[0]),
    .drop_event   (drop_event[0])
  );

  mbist_capture_bank u_capture_1 (
    .clk          (clk_bist),
    .reset        (bist_reset),
    .clear        (start),
    .wrap_mode    (wrap_mode),
    .write_valid  (merge_valid[1]),
    .write_record (merge_record[1]),
    .read_enable  (unload_read_enable[1]),
    .read_address (unload_read_address),
    .read_select  (unload_read_select[1]),
    .read_word    (capture_read_word[1]),
    .readback_pointer (capture_pointer[1]),
    .readback_full    (capture_full[1]),
    .readback_wrapped (capture_wrapped[1]),
    .write_event  (write_event[1]),
    .drop_event   (drop_event[1])
  );

  mbist_capture_bank u_capture_2 (
    .clk          (clk_bist),
    .reset        (bist_reset),
    .clear        (start),
    .wrap_mode    (wrap_mode),
    .write_valid  (merge_valid[2]),
    .write_record (merge_record[2]),
    .read_enable  (unload_read_enable[2]),
    .read_address (unload_read_address),
    .read_select  (unload_read_select[2]),
    .read_word    (capture_read_word[2]),
    .readback_pointer (capture_pointer[2]),
    .readback_full    (capture_full[2]),
    .readback_wrapped (capture_wrapped[2]),
    .write_event  (write_event[2]),
    .drop_event   (drop_event[2])
  );

  mbist_capture_bank u_capture_3 (
    .clk          (clk_bist),
    .reset        (bist_reset),
    .clear        (start),
    .wrap_mode    (wrap_mode),
    .write_valid  (merge_valid[3]),
    .write_record (merge_record[3]),
    .read_enable  (unload_read_enable[3]),
    .read_address (unload_read_address),
    .read_select  (unload_read_select[3]),
    .read_word    (capture_read_word[3]),
    .readback_pointer (capture_pointer[3]),
    .readback_full    (capture_full[3]),
    .readback_wrapped (capture_wrapped[3]),
    .write_event  (write_event[3]),
    .drop_event   (drop_event[3])
  );

  // Top registers
  logic        snapshot;
  logic        mode_write;
  logic        mode_value;
  logic [7:0]  register_address;
  logic [31:0] register_data;

  mbist_top_registers u_registers (
    .clk                  (clk_bist),
    .reset                (bist_reset),
    .start                (start),
    .snapshot             (snapshot),
    .mode_write           (mode_write),
    .mode_value           (mode_value),
    .read_address         (register_address),
    .read_data            (register_data),
    .capturing            (capturing),
    .flushing             (flushing),
    .wrap_mode            (wrap_mode),
    .tile_busy            (tile_busy),
    .buffer_occupied      (buffer_occupied),
    .crossbar_occupied    (crossbar_valid),
    .merge_input_occupied (merge_input_occupied),
    .merge_pending        (merge_pending),
    .beat                 (beat),
    .all_occupied         (all_occupied),
    .full_event           (full_event),
    .hit_event            (hit_event),
    .write_event          (write_event),
    .drop_event           (drop_event),
    .readback_pointer     (capture_pointer),
    .readback_full        (capture_full),
    .readback_wrapped     (capture_wrapped)
  );

  // Configuration master
  logic        command_valid;
  logic [31:0] command_header;
  logic [31:0] command_data;
  logic        response_valid;
  logic [3:0]  response_status;
  logic [31:0] response_data;
  logic        unload_launch;
  logic [1:0]  unload_bank;
  logic [7:0]  unload_first;
  logic [8:0]  unload_count;

  mbist_config_master u_config_master (
    .clk              (clk_bist),
    .reset            (bist_crossing_reset),
    .command_valid    (command_valid),
    .command_header   (command_header),
    .command_data     (command_data),
    .response_valid   (response_valid),
    .response_status  (response_status),
    .response_data    (response_data),
    .capturing        (capturing),
    .start            (start),
    .snapshot         (snapshot),
    .mode_write       (mode_write),
    .mode_value       (mode_value),
    .register_address (register_address),
    .register_data    (register_data),
    .unload_launch    (unload_launch),
    .unload_bank      (unload_bank),
    .unload_first     (unload_first),
    .unload_count     (unload_count),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_answer_data),
    .cfg_rvalid       (tile_answer_valid)
  );

  // Unload reader and FIFO
  logic        fifo_full;
  logic        fifo_write;
  logic [31:0] fifo_write_data;
  logic        fifo_read;
  logic [31:0] fifo_read_data;
  logic        fifo_empty;

  mbist_unload_reader u_unload_reader (
    .clk          (clk_bist),
    .reset        (bist_crossing_reset),
    .launch       (unload_launch),
    .bank         (unload_bank),
    .first        (unload_first),
    .count        (unload_count),
    .read_enable  (unload_read_enable),
    .read_address (unload_read_address),
    .read_select  (unload_read_select),
    .read_word    (capture_read_word),
    .fifo_full    (fifo_full),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data)
  );

  mbist_async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (3)
  ) u_unload_fifo (
    .write_clk    (clk_bist),
    .write_reset  (bist_crossing_reset),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_full   (fifo_full),
    .read_clk     (clk_host),
    .read_reset   (host_crossing_reset),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty)
  );

  // Command crossing and packet engine
  logic        request;
  logic [31:0] request_header;
  logic [31:0] request_data;
  logic        answer_valid;
  logic [3:0]  answer_status;
  logic [31:0] answer_data;
  logic        bist_ready;

  mbist_command_crossing u_command_crossing (
    .host_clk        (clk_host),
    .host_reset      (host_crossing_reset),
    .request         (request),
    .request_header  (request_header),
    .request_data    (request_data),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .bist_ready      (bist_ready),
    .bist_clk        (clk_bist),
    .bist_reset      (bist_crossing_reset),
    .command_valid   (command_valid),
    .command_header  (command_header),
    .command_data    (command_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  mbist_packet_engine u_packet_engine (
    .clk            (clk_host),
    .reset          (host_reset),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .request        (request),
    .request_header (request_header),
    .request_data   (request_data),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_data    (answer_data),
    .bist_ready     (bist_ready),
    .fifo_read      (fifo_read),
    .fifo_data      (fifo_read_data),
    .fifo_empty     (fifo_empty)
  );

endmodule
