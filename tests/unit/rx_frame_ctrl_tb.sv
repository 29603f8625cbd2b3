module rx_frame_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SYS_HALF = 10.4165;
  localparam int      FRAMES   = 400;

  logic        core_clk;
  logic        sys_clk;
  logic        rst_core_n;
  logic        core_rst_n;
  logic        sys_core_rst_n;
  realtime     core_half;

  logic        slot_claim;
  logic        slot_commit;
  logic        slot_abort;
  logic [31:0] slot_descriptor;
  logic        frame_dropped;
  logic        clear_counts;
  logic        slot_free;
  logic [2:0]  slot_index;
  logic [15:0] drop_count;
  logic [2:0]  desc_select;
  logic [31:0] desc_rdata;
  logic        pop;
  logic [3:0]  wr_count;
  logic [3:0]  rd_count;
  logic [3:0]  pending;
  logic [2:0]  head;
  logic        drop_event;

  // reference: published descriptors not yet popped, oldest first
  logic [31:0] waiting [$];
  logic [31:0] stored [8];
  int          published;
  int          popped;
  int          dropped;
  int          drop_events;
  int          failures;
  int          seed;
  logic        popping;
  logic [3:0]  pending_at_pop;
  logic        pop_request;
  logic        stop_frames;
  logic        checking;

  rx_frame_ctrl dut (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .slot_claim      (slot_claim),
    .slot_commit     (slot_commit),
    .slot_abort      (slot_abort),
    .slot_descriptor (slot_descriptor),
    .frame_dropped   (frame_dropped),
    .clear_counts    (clear_counts),
    .slot_free       (slot_free),
    .slot_index      (slot_index),
    .drop_count      (drop_count),
    .desc_select     (desc_select),
    .desc_rdata      (desc_rdata),
    .sys_clk         (sys_clk),
    .sys_core_rst_n  (sys_core_rst_n),
    .pop             (pop),
    .wr_count        (wr_count),
    .rd_count        (rd_count),
    .pending         (pending),
    .head            (head),
    .drop_event      (drop_event)
  );

  rx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  rx_reset_sync u_sys_reset_sync (
    .clk        (sys_clk),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .sync_rst_n (sys_core_rst_n)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_half);
      core_clk = !core_clk;
    end
  end

  initial begin
    sys_clk = 1'b0;
    #(3.3);
    forever begin
      #(SYS_HALF);
      sys_clk = !sys_clk;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition && checking) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // clk_sys side: random pops, each checked against the reference
  always @(negedge sys_clk) begin
    if (sys_core_rst_n === 1'b1) begin
      check(pending <= 4'd8, "more than eight frames pending");
      check(head === rd_count[2:0], "head is not the read count");
      check(pending === wr_count - rd_count, "pending is not the difference of the counts");
      if (pop === 1'b1 && pending_at_pop != 4'd0) begin
        check(waiting.size() > 0, "pop of a frame never published");
        if (waiting.size() > 0) begin
          void'(waiting.pop_front());
        end
        popped++;
      end
      pop            = pop_request || (popping && ($urandom_range(3) == 0));
      pop_request    = 1'b0;
      pending_at_pop = pending;
    end else begin
      pop = 1'b0;
    end
  end

  always @(posedge sys_clk) begin
    if (drop_event === 1'b1) begin
      drop_events++;
    end
  end

  // core side: frames of random length, some abandoned, dropped when no slot is free
  task automatic frame(input int length, input logic abort_allowed = 1'b1);
    logic [31:0] descriptor;
    logic [2:0]  slot;
    @(negedge core_clk);
    if (slot_free !== 1'b1) begin
      repeat (length) @(negedge core_clk);
      frame_dropped = 1'b1;
      dropped++;
      @(negedge core_clk);
      frame_dropped = 1'b0;
      return;
    end
    check(slot_index === 3'(published), "claim does not get the next slot");
    check(published - popped < 8, "claim of a slot that is still waiting");
    slot = slot_index;
    slot_claim = 1'b1;
    @(negedge core_clk);
    slot_claim = 1'b0;
    desc_select = slot;
    #(0.1);
    check(desc_rdata[31] === 1'b0, "claimed slot still valid");
    check(slot_free === 1'b0, "slot free during a frame");
    repeat (length) @(negedge core_clk);
    check(slot_index === slot, "slot index moved during a frame");
    descriptor = $urandom;
    if (abort_allowed && $urandom_range(9) == 0) begin
      slot_abort = 1'b1;
      @(negedge core_clk);
      slot_abort = 1'b0;
      #(0.1);
      check(desc_rdata[31] === 1'b0, "abandoned slot published");
    end else begin
      slot_commit     = 1'b1;
      slot_descriptor = descriptor;
      @(negedge core_clk);
      slot_commit = 1'b0;
      #(0.1);
      check(desc_rdata === {1'b1, descriptor[30:0]}, "descriptor not stored");
      stored[slot] = {1'b1, descriptor[30:0]};
      waiting.push_back(stored[slot]);
      published++;
    end
  endtask

  task automatic check_quiet;
    repeat (12) @(negedge sys_clk);
    check(wr_count === 4'(published), $sformatf("write count %0d, published %0d", wr_count, published));
    check(rd_count === 4'(popped), "read count");
    check(pending === 4'(published - popped), "pending after traffic");
    check(drop_count === 16'(dropped), $sformatf("drop count %0d, dropped %0d", drop_count, dropped));
    check(drop_events == dropped, $sformatf("%0d drop events for %0d drops", drop_events, dropped));
    for (int index = 0; index < waiting.size(); index++) begin
      desc_select = 3'(popped + index);
      #(0.1);
      check(desc_rdata === waiting[index], "waiting descriptor");
    end
  endtask

  task automatic core_reset;
    rst_core_n = 1'b0;
    #(62.5);
    rst_core_n = 1'b1;
    waiting.delete();
    published   = 0;
    popped      = 0;
    dropped     = 0;
    drop_events = 0;
    wait (core_rst_n === 1'b1 && sys_core_rst_n === 1'b1);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_half       = 6.25;
    failures        = 0;
    published       = 0;
    popped          = 0;
    dropped         = 0;
    drop_events     = 0;
    popping         = 1'b0;
    pop             = 1'b0;
    pop_request     = 1'b0;
    stop_frames     = 1'b0;
    checking        = 1'b1;
    slot_claim      = 1'b0;
    slot_commit     = 1'b0;
    slot_abort      = 1'b0;
    slot_descriptor = 32'h0;
    frame_dropped   = 1'b0;
    clear_counts    = 1'b0;
    desc_select     = 3'd0;
    rst_core_n      = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    wait (core_rst_n === 1'b1 && sys_core_rst_n === 1'b1);
    for (int slot = 0; slot < 8; slot++) begin
      desc_select = 3'(slot);
      #(0.1);
      check(desc_rdata === 32'h0, "descriptor after reset");
    end

    // fill every slot with no pops, then drops
    for (int index = 0; index < 10; index++) begin
      frame(4, 1'b0);
    end
    check_quiet;
    check(published == 8 && dropped >= 1, "eight slots then drops");

    // traffic with pops at both core rates
    popping = 1'b1;
    for (int index = 0; index < FRAMES; index++) begin
      if (index == FRAMES / 2) begin
        core_half = 15.625;
      end
      frame($urandom_range(30));
    end
    popping = 1'b0;
    check_quiet;
    $display("published %0d, popped %0d, dropped %0d", published, popped, dropped);

    // a pop in the cycle in which a frame is published
    popping = 1'b1;
    while (waiting.size() != 0) begin
      @(negedge sys_clk);
    end
    popping = 1'b0;
    frame(2, 1'b0);
    check_quiet;
    fork
      frame(2, 1'b0);
      begin
        @(posedge slot_commit);
        pop_request = 1'b1;
      end
    join
    check_quiet;
    check(pending === 4'd1, "pop and publish in one cycle");

    // drop count clears and saturates
    @(negedge core_clk);
    clear_counts = 1'b1;
    @(negedge core_clk);
    clear_counts = 1'b0;
    check(drop_count === 16'd0, "drop count not cleared");
    frame_dropped = 1'b1;
    repeat (65540) @(negedge core_clk);
    check(drop_count === 16'hFFFF, "drop count does not saturate");
    clear_counts = 1'b1;
    @(negedge core_clk);
    clear_counts  = 1'b0;
    frame_dropped = 1'b0;
    check(drop_count === 16'd1, "a drop in the clearing cycle is not counted");
    dropped = 0;

    // core reset in mid-traffic drops every stored frame
    popping     = 1'b1;
    stop_frames = 1'b0;
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          if (!stop_frames) begin
            frame($urandom_range(12));
          end
        end
      end
      begin
        #(1500.0);
        stop_frames = 1'b1;
        checking    = 1'b0;
        rst_core_n  = 1'b0;
      end
    join
    popping = 1'b0;
    wait (slot_claim === 1'b0 && slot_commit === 1'b0);
    core_reset;
    repeat (4) @(negedge sys_clk);
    check(wr_count === 4'd0 && rd_count === 4'd0 && pending === 4'd0, "pointers after a core reset");
    for (int slot = 0; slot < 8; slot++) begin
      desc_select = 3'(slot);
      #(0.1);
      check(desc_rdata === 32'h0, "descriptor after a core reset");
    end
    popping = 1'b1;
    for (int index = 0; index < 40; index++) begin
      frame($urandom_range(12));
    end
    popping = 1'b0;
    check_quiet;

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $error("rx_frame_ctrl_tb failed");
    end
    $finish;
  end

  initial begin
    #(3000000.0);
    $display("BENCH FAIL watchdog");
    $error("rx_frame_ctrl_tb watchdog");
    $finish;
  end

endmodule
