// dK/dV accumulator access

module fab_acc_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Slot
  input  logic             fetch_valid,
  input  logic [2:0]       fetch_phase,
  input  logic [9:0]       fetch_index,
  input  logic             fetch_first,

  // Result write, one cycle ahead of the memory cycle
  input  logic             write_valid,
  input  logic [2:0]       write_phase,
  input  logic [7:0]       write_address,
  input  logic             write_block_end,

  // dK pair, both macros at one address
  output logic             dk_ce,
  output logic             dk_we,
  output logic [7:0]       dk_addr,
  input  logic [127:0]     dk0_rdata,
  input  logic [127:0]     dk1_rdata,

  // dV pair
  output logic             dv_ce,
  output logic             dv_we,
  output logic [7:0]       dv_addr,
  input  logic [127:0]     dv0_rdata,
  input  logic [127:0]     dv1_rdata,

  // Tile preload
  output logic [7:0][31:0] tile_preload,

  // Result stream
  output logic             acc_out_valid,
  input  logic             acc_out_ready,
  output logic [255:0]     acc_out_data,
  output logic [1:0]       acc_out_kind,
  output logic             acc_out_last,

  // Blocks not yet passed to the result arbiter
  output logic             dv_owed,
  output logic             dk_owed
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  // Preload requests
  logic       preload_slot;
  logic       dv_preload;
  logic       dk_preload;
  logic [7:0] preload_address;

  assign preload_slot = fetch_valid & ((fetch_phase == PHASE_DV) | (fetch_phase == PHASE_DK)) & (fetch_index[3:2] == 2'd0);
  assign dv_preload = preload_slot & ~fetch_first & (fetch_phase == PHASE_DV);
  assign dk_preload = preload_slot & ~fetch_first & (fetch_phase == PHASE_DK);
  assign preload_address = {fetch_index[9:8], fetch_index[7:4], fetch_index[1:0]};

  // Result writes
  logic dv_write;
  logic dk_write;

  assign dv_write = write_valid & (write_phase == PHASE_DV);
  assign dk_write = write_valid & (write_phase == PHASE_DK);

  // Stream state
  logic       stream_active;
  logic [8:0] read_beat;
  logic       read_busy;
  logic       read_busy_dk;
  logic       read_busy_last;
  logic       read_return;
  logic       return_dk;
  logic       return_last;
  logic [1:0] entry_valid;
  logic       write_entry;
  logic       read_entry;
  logic       accept;
  logic [2:0] held;
  logic       credit;
  logic       dv_stream;
  logic       dk_stream;
  logic       stream_grant;

  assign accept = acc_out_valid & acc_out_ready;
  assign held = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(read_busy) + 3'(read_return);
  assign credit = (held < (3'd2 + 3'(accept)));

  // Read the stream in cycles that the phases leave free
  assign dv_stream = stream_active & ~read_beat[8] & credit & ~dv_write & ~dv_preload;
  assign dk_stream = stream_active & read_beat[8] & credit & ~dk_write & ~dk_preload;
  assign stream_grant = dv_stream | dk_stream;

  // Memory control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dv_ce <= 1'b0;
      dv_we <= 1'b0;
      dv_addr <= 8'd0;
      dk_ce <= 1'b0;
      dk_we <= 1'b0;
      dk_addr <= 8'd0;
    end else begin
      dv_ce <= dv_write | dv_preload | dv_stream;
      dv_we <= dv_write;
      dv_addr <= dv_write ? write_address : (dv_preload ? preload_address : read_beat[7:0]);
      dk_ce <= dk_write | dk_preload | dk_stream;
      dk_we <= dk_write;
      dk_addr <= dk_write ? write_address : (dk_preload ? preload_address : read_beat[7:0]);
    end
  end

  // Preload data path
  logic       preload_pending;
  logic       preload_zero;
  logic       preload_dk;
  logic       preload_load;
  logic [7:0] zero_copy;
  logic [7:0] dk_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_pending <= 1'b0;
      preload_zero <= 1'b0;
      preload_dk <= 1'b0;
      preload_load <= 1'b0;
    end else begin
      preload_pending <= preload_slot;
      preload_zero <= fetch_first;
      preload_dk <= (fetch_phase == PHASE_DK);
      preload_load <= preload_pending;
    end
  end

  // Select copies, one per tile, each a module of its own so that synthesis keeps them apart
  for (genvar t = 0; t < 8; t++) begin : g_preload_copy
    fab_copy_reg u_zero_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (preload_zero),
      .q    (zero_copy[t])
    );

    fab_copy_reg u_dk_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (preload_dk),
      .q    (dk_copy[t])
    );
  end

  // Preload registers, tile 4m+n from value n of macro m
  for (genvar t = 0; t < 8; t++) begin : g_preload
    logic        preload_clk;
    logic [31:0] dv_value;
    logic [31:0] dk_value;
    logic [31:0] preload;

    if (t < 4) begin : g_low
      assign dv_value = dv0_rdata[32 * t +: 32];
      assign dk_value = dk0_rdata[32 * t +: 32];
    end else begin : g_high
      assign dv_value = dv1_rdata[32 * (t - 4) +: 32];
      assign dk_value = dk1_rdata[32 * (t - 4) +: 32];
    end

    fab_clock_gate u_preload_gate (
      .clk        (clk),
      .enable     (preload_load | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (preload_clk)
    );

    // Start the first query block of a key block from +0
    always_ff @(posedge preload_clk) begin
      if (zero_copy[t]) begin
        preload <= 32'd0;
      end else if (dk_copy[t]) begin
        preload <= dk_value;
      end else begin
        preload <= dv_value;
      end
    end

    assign tile_preload[t] = preload;
  end

  // Stream reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      read_beat <= 9'd0;
      read_busy <= 1'b0;
      read_busy_dk <= 1'b0;
      read_busy_last <= 1'b0;
      read_return <= 1'b0;
      return_dk <= 1'b0;
      return_last <= 1'b0;
    end else begin
      if (write_block_end) begin
        stream_active <= 1'b1;
        read_beat <= 9'd0;
      end else if (stream_grant) begin
        read_beat <= read_beat + 9'd1;
        if (read_beat == 9'd511) begin
          stream_active <= 1'b0;
        end
      end
      read_busy <= stream_grant;
      read_busy_dk <= read_beat[8];
      read_busy_last <= (read_beat[7:0] == 8'd255);
      read_return <= read_busy;
      return_dk <= read_busy_dk;
      return_last <= read_busy_last;
    end
  end

  // Output queue of two entries
  logic [255:0] return_data;

  // Select copies, one per 32 bits of the returned beat, each a module of its own so that synthesis
  // keeps them apart. With the one return_dk register, its select tree over the 256 bits took about
  // 400 ps of buffers into the head register (-95.5 ps at acc_out_data on run engine-27's
  // global-route parasitics).
  logic [7:0]   return_dk_copy;
  logic [255:0] dk_beat;
  logic [255:0] dv_beat;

  for (genvar w = 0; w < 8; w++) begin : g_return_copy
    fab_copy_reg u_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_busy_dk),
      .q    (return_dk_copy[w])
    );
  end

  assign dk_beat = {dk1_rdata, dk0_rdata};
  assign dv_beat = {dv1_rdata, dv0_rdata};

  for (genvar w = 0; w < 8; w++) begin : g_return
    assign return_data[32 * w +: 32] = return_dk_copy[w] ? dk_beat[32 * w +: 32] : dv_beat[32 * w +: 32];
  end

  // Entries, written in turn by the returned beats and read in turn by the result arbiter. Only the read
  // pointer's registers wait on acc_out_ready, which comes from across the die, and no clock gate does
  // (a gate enable that took it missed by 172.0 ps on run engine-30's extracted parasitics).
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_dk;
  logic [1:0]        entry_last;
  logic [7:0]        read_copy;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    fab_clock_gate u_gate (
      .clk        (clk),
      .enable     ((read_return & (write_entry == 1'(e))) | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= return_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_dk <= 2'b00;
      entry_last <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (read_return && write_entry == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_dk[e] <= return_dk;
          entry_last[e] <= return_last;
        end else if (accept && read_entry == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      write_entry <= write_entry ^ read_return;
      read_entry <= read_entry ^ accept;
    end
  end

  // Read pointer copies, one per 32 bits of the output, each a module of its own
  for (genvar w = 0; w < 8; w++) begin : g_read_copy
    fab_copy_reg u_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_entry ^ accept),
      .q    (read_copy[w])
    );
  end

  for (genvar w = 0; w < 8; w++) begin : g_output
    assign acc_out_data[32 * w +: 32] = read_copy[w] ? entry_data[1][32 * w +: 32] : entry_data[0][32 * w +: 32];
  end

  assign acc_out_valid = entry_valid[read_entry];
  assign acc_out_kind = entry_dk[read_entry] ? RES_DK : RES_DV;
  assign acc_out_last = entry_last[read_entry];

  // Blocks owed to the result arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dv_owed <= 1'b0;
      dk_owed <= 1'b0;
    end else begin
      if (write_block_end) begin
        dv_owed <= 1'b1;
        dk_owed <= 1'b1;
      end else if (accept & acc_out_last) begin
        if (entry_dk[read_entry]) begin
          dk_owed <= 1'b0;
        end else begin
          dv_owed <= 1'b0;
        end
      end
    end
  end

  // One access per memory and cycle
  a_dv_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(dv_write && dv_preload));
  a_dk_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(dk_write && dk_preload));

  // Owed blocks are never overwritten or reused
  a_dv_kept: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((dv_write || dv_preload) && dv_owed));
  a_dk_kept: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((dk_write || dk_preload) && dk_owed));
  a_block_end: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_block_end && (dv_owed || dk_owed || stream_active)));

  // The read pointer names the older entry whenever both are full, and both pointers agree when the queue
  // is empty
  a_entry_order: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(entry_valid == 2'b11 && write_entry != read_entry));
  a_entry_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(entry_valid == 2'b00 && write_entry != read_entry));
  a_entry_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(entry_valid != 2'b11 && entry_valid != 2'b00 && !entry_valid[read_entry]));

  // Every select copy follows return_dk, and every read copy the read pointer
  a_return_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) return_dk_copy == {8{return_dk}});
  a_read_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) read_copy == {8{read_entry}});

  // The queue never overflows
  a_queue: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(read_return && entry_valid == 2'b11 && !accept));

endmodule
