--- a/tb/peppermint_rx_tb.sv
+++ b/tb/peppermint_rx_tb.sv
@@ -390,6 +390,7 @@
     case (test_name)
       "workload":  limit_us = 5000.0;
       "lowrate":   limit_us = 4000.0;
+      "research":  limit_us = 4000.0;
       "overflow":  limit_us = 8000.0;
       "switch_frames": limit_us = 8000.0;
       "frame_level": limit_us = 8000.0;
--- a/tb/rx_tb_frames.svh
+++ b/tb/rx_tb_frames.svh
@@ -464,6 +464,54 @@
   check(received == 1, "lowrate: frame after the channel change not stored");
 endtask
 
+// A threshold of 40 locks on the frame of hi_research two samples before its correlation peak, where the case's
+// own thresholds lock one sample before it, so the research flag is also judged after an even number of samples
+// from the lock. A re-search commanded anywhere from ADC sample 1600 to 6400 reaches the live position inside the
+// frame and takes it over.
+localparam logic [31:0] EARLY_LOCK_RESEARCH     = 32'h0028_00FA;
+localparam logic [31:0] EARLY_LOCK_LIVE         = 32'h0028_0028;
+localparam int          TAKEOVER_COMMAND_SAMPLE = 4000;
+localparam int          FRAME_END_SAMPLE        = 7220;
+
+// the case's samples up to just after its frame is published, with a re-search command on the way if asked
+task automatic play_to_frame_end(input bit command, input string where);
+  bit commanded;
+  commanded = !command;
+  u_adc.play(0, FRAME_END_SAMPLE);
+  u_adc.enable = 1'b1;
+  while (!u_adc.played_out()) begin
+    #1000;
+    if (!commanded && u_adc.next_sample >= TAKEOVER_COMMAND_SAMPLE) begin
+      write_reg(CMD, CMD_RESEARCH);
+      commanded = 1'b1;
+    end
+  end
+  #20000;
+  received = 0;
+  service_frames(EXACT, 1'b0, where);
+  check(received == 1, $sformatf("%s: %0d frames received, 1 expected", where, received));
+endtask
+
+// the frame of hi_research taken over by a re-search on command, then found live in a replay
+task automatic research_early_lock();
+  restart_core("early lock");
+  clear_irq(32'h1F);
+  load_case("hi_research");
+  for (int n = 0; n < setup_count; n++) begin
+    if (setup_address[n] == SEARCH)
+      setup_data[n] = EARLY_LOCK_RESEARCH;
+    if (setup_address[n] == CTRL)
+      setup_data[n] = setup_data[n] & ~CTRL_RESEARCH_EN;
+  end
+  apply_setup("early lock");
+  play_to_frame_end(1'b1, "early lock, re-search");
+
+  // the context that took the frame over stays live for the replay
+  write_reg(SEARCH, EARLY_LOCK_LIVE);
+  expected_descriptor[0][7] = 1'b0;
+  play_to_frame_end(1'b0, "early lock, live");
+endtask
+
 // a weak frame that only the re-search finds, then traffic with forced re-searches
 task automatic test_research();
   logic [31:0] status;
@@ -498,6 +546,8 @@
   check(status[11:8] === 4'h0, "research: frames left waiting");
   check(irq_rises == 1 + expected_count, $sformatf("research: %0d interrupts for %0d frames", irq_rises, 1 + expected_count));
   count_irq = 1'b0;
+
+  research_early_lock();
 endtask
 
 // more frames than slots, none popped
