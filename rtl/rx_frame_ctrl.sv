module rx_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_claim,
  input  logic        slot_commit,
  input  logic        slot_abort,
  input  logic [31:0] slot_descriptor,
  input  logic        frame_dropped,
  input  logic        clear_counts,
  output logic        slot_free,
  output logic [2:0]  slot_index,
  output logic [15:0] drop_count,
  input  logic [2:0]  desc_select,
  output logic [31:0] desc_rdata,

  input  logic        sys_clk,
  input  logic        sys_core_rst_n,
  input  logic        pop,
  output logic [3:0]  wr_count,
  output logic [3:0]  rd_count,
  output logic [3:0]  pending,
  output logic [2:0]  head,
  output logic        drop_event
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_core;
  logic [3:0]  read_pointer_core;
  logic [3:0]  stored;
  logic        claimed;
  logic [31:0] descriptor [8];
  logic        drop_toggle;
  logic        descriptor_load;
  logic        descriptor_clk;
  logic        drop_load;
  logic        drop_clk;

  logic [3:0]  write_gray_sys;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic        drop_toggle_sys;
  logic        drop_seen;

  // slots held by published frames
  assign read_pointer_core = from_gray(read_gray_core);
  assign stored            = write_pointer - read_pointer_core;
  assign slot_free         = !claimed && !stored[3];
  assign slot_index        = write_pointer[2:0];

  // claim and publish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed       <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (slot_commit) begin
      claimed       <= 1'b0;
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= to_gray(write_pointer + 4'd1);
    end else if (slot_claim) begin
      claimed <= 1'b1;
    end else if (slot_abort) begin
      claimed <= 1'b0;
    end
  end

  // descriptors
  assign descriptor_load = slot_commit | slot_claim;

  rx_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        descriptor[slot] <= '0;
      end
    end else if (slot_commit) begin
      descriptor[slot_index] <= {1'b1, slot_descriptor[30:0]};
    end else begin
      descriptor[slot_index][31] <= 1'b0;
    end
  end

  assign desc_rdata = descriptor[desc_select];

  // dropped frames
  assign drop_load = clear_counts | frame_dropped;

  rx_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count  <= '0;
      drop_toggle <= 1'b0;
    end else begin
      if (clear_counts) begin
        drop_count <= {15'b0, frame_dropped};
      end else if (frame_dropped && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      if (frame_dropped) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // pointers across to clk_sys
  rx_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (sys_clk),
    .rst_n    (sys_core_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sys)
  );

  rx_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  rx_sync u_drop_sync (
    .clk      (sys_clk),
    .rst_n    (sys_core_rst_n),
    .data_in  (drop_toggle),
    .data_out (drop_toggle_sys)
  );

  // clk_sys side
  assign wr_count = from_gray(write_gray_sys);
  assign rd_count = read_pointer;
  assign pending  = wr_count - read_pointer;
  assign head     = read_pointer[2:0];

  always_ff @(posedge sys_clk or negedge sys_core_rst_n) begin
    if (!sys_core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      drop_seen    <= 1'b0;
    end else begin
      if (pop && pending != 4'd0) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= to_gray(read_pointer + 4'd1);
      end
      drop_seen <= drop_toggle_sys;
    end
  end

  assign drop_event = drop_toggle_sys ^ drop_seen;

  // slot protocol of the despreader
  claim_when_free : assert property (@(posedge clk) disable iff (!rst_n) slot_claim |-> slot_free);
  commit_when_claimed : assert property (@(posedge clk) disable iff (!rst_n) (slot_commit || slot_abort) |-> claimed);
  stored_in_range : assert property (@(posedge clk) disable iff (!rst_n) stored <= 4'd8);

endmodule
