// LLC slice testbench

`timescale 1ns/1ps

module llc_slice_tb;
  import llc_tb_pkg::*;

  localparam int PROGRAM_SIZE = 32768;
  localparam real FAB_PERIOD_NS = 2.5;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic checks_on;
  longint cycle;
  real core_period_ns;

  // run options
  string test;
  int unsigned seed;
  int turnaround;

  // crossbar pins
  logic         xbar0_req_valid, xbar1_req_valid;
  logic [1:0]   xbar0_req_op, xbar1_req_op;
  logic [5:0]   xbar0_req_id, xbar1_req_id;
  logic [39:0]  xbar0_req_addr, xbar1_req_addr;
  logic [31:0]  xbar0_req_mask, xbar1_req_mask;
  logic [255:0] xbar0_req_data, xbar1_req_data;
  logic         xbar0_req_credit, xbar1_req_credit;
  logic         xbar0_rsp_valid, xbar1_rsp_valid;
  logic [5:0]   xbar0_rsp_id, xbar1_rsp_id;
  logic [34:0]  xbar0_rsp_addr, xbar1_rsp_addr;
  logic         xbar0_rsp_err, xbar1_rsp_err;
  logic [255:0] xbar0_rsp_data, xbar1_rsp_data;
  logic         xbar_fence_ack_valid;
  logic [5:0]   xbar_fence_ack_id;
  logic         xbar_link_up;

  // memory pins
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [34:0]  mem_req_addr;
  logic [3:0]   mem_req_tag;
  logic [31:0]  mem_req_mask;
  logic [255:0] mem_req_data;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [3:0]   mem_fill_tag;
  logic         mem_fill_err;
  logic [255:0] mem_fill_data;
  logic         mem_link_up;

  // register pins
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         err_irq;
  logic [16:0]  scan_out;

  // bench links
  logic         sent0_valid, sent1_valid;
  logic [1:0]   sent0_op, sent1_op;
  logic [5:0]   sent0_id, sent1_id;
  int unsigned  sent0_seq, sent1_seq;
  logic [7:0]   sent0_flags, sent1_flags;
  int           released [64];
  int           waiting0 [64];
  int           waiting1 [64];

  // The register port is the only slave on its bus.
  assign ahb_hready = ahb_hreadyout;

  llc_slice dut (
    .core_clk             (core_clk),
    .fab_clk              (fab_clk),
    .core_rst_n           (core_rst_n),
    .fab_rst_n            (fab_rst_n),
    .scan_en              (1'b0),
    .scan_in              (17'd0),
    .scan_out             (scan_out),
    .xbar0_req_valid      (xbar0_req_valid),
    .xbar0_req_op         (xbar0_req_op),
    .xbar0_req_id         (xbar0_req_id),
    .xbar0_req_addr       (xbar0_req_addr),
    .xbar0_req_mask       (xbar0_req_mask),
    .xbar0_req_data       (xbar0_req_data),
    .xbar0_req_credit     (xbar0_req_credit),
    .xbar0_rsp_valid      (xbar0_rsp_valid),
    .xbar0_rsp_id         (xbar0_rsp_id),
    .xbar0_rsp_addr       (xbar0_rsp_addr),
    .xbar0_rsp_err        (xbar0_rsp_err),
    .xbar0_rsp_data       (xbar0_rsp_data),
    .xbar1_req_valid      (xbar1_req_valid),
    .xbar1_req_op         (xbar1_req_op),
    .xbar1_req_id         (xbar1_req_id),
    .xbar1_req_addr       (xbar1_req_addr),
    .xbar1_req_mask       (xbar1_req_mask),
    .xbar1_req_data       (xbar1_req_data),
    .xbar1_req_credit     (xbar1_req_credit),
    .xbar1_rsp_valid      (xbar1_rsp_valid),
    .xbar1_rsp_id         (xbar1_rsp_id),
    .xbar1_rsp_addr       (xbar1_rsp_addr),
    .xbar1_rsp_err        (xbar1_rsp_err),
    .xbar1_rsp_data       (xbar1_rsp_data),
    .xbar_fence_ack_valid (xbar_fence_ack_valid),
    .xbar_fence_ack_id    (xbar_fence_ack_id),
    .xbar_link_up         (xbar_link_up),
    .mem_req_valid        (mem_req_valid),
    .mem_req_ready        (mem_req_ready),
    .mem_req_write        (mem_req_write),
    .mem_req_addr         (mem_req_addr),
    .mem_req_tag          (mem_req_tag),
    .mem_req_mask         (mem_req_mask),
    .mem_req_data         (mem_req_data),
    .mem_fill_valid       (mem_fill_valid),
    .mem_fill_ready       (mem_fill_ready),
    .mem_fill_tag         (mem_fill_tag),
    .mem_fill_err         (mem_fill_err),
    .mem_fill_data        (mem_fill_data),
    .mem_link_up          (mem_link_up),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .err_irq              (err_irq)
  );

  xbar_channel #(.CHAN(0)) u_chan0 (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .checks_on  (checks_on),
    .turnaround (turnaround),
    .released   (released),
    .link_up    (xbar_link_up),
    .req_valid  (xbar0_req_valid),
    .req_op     (xbar0_req_op),
    .req_id     (xbar0_req_id),
    .req_addr   (xbar0_req_addr),
    .req_mask   (xbar0_req_mask),
    .req_data   (xbar0_req_data),
    .req_credit (xbar0_req_credit),
    .rsp_valid  (xbar0_rsp_valid),
    .rsp_id     (xbar0_rsp_id),
    .rsp_addr   (xbar0_rsp_addr),
    .rsp_err    (xbar0_rsp_err),
    .rsp_data   (xbar0_rsp_data),
    .sent_valid (sent0_valid),
    .sent_op    (sent0_op),
    .sent_id    (sent0_id),
    .sent_seq   (sent0_seq),
    .sent_flags (sent0_flags),
    .waiting_epoch (waiting0)
  );

  xbar_channel #(.CHAN(1)) u_chan1 (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .checks_on  (checks_on),
    .turnaround (turnaround),
    .released   (released),
    .link_up    (xbar_link_up),
    .req_valid  (xbar1_req_valid),
    .req_op     (xbar1_req_op),
    .req_id     (xbar1_req_id),
    .req_addr   (xbar1_req_addr),
    .req_mask   (xbar1_req_mask),
    .req_data   (xbar1_req_data),
    .req_credit (xbar1_req_credit),
    .rsp_valid  (xbar1_rsp_valid),
    .rsp_id     (xbar1_rsp_id),
    .rsp_addr   (xbar1_rsp_addr),
    .rsp_err    (xbar1_rsp_err),
    .rsp_data   (xbar1_rsp_data),
    .sent_valid (sent1_valid),
    .sent_op    (sent1_op),
    .sent_id    (sent1_id),
    .sent_seq   (sent1_seq),
    .sent_flags (sent1_flags),
    .waiting_epoch (waiting1)
  );

  fence_checker u_fences (
    .core_clk        (core_clk),
    .cycle           (cycle),
    .checks_on       (checks_on),
    .link_up         (xbar_link_up),
    .sent0_valid     (sent0_valid),
    .sent0_op        (sent0_op),
    .sent0_id        (sent0_id),
    .sent0_seq       (sent0_seq),
    .sent0_flags     (sent0_flags),
    .sent1_valid     (sent1_valid),
    .sent1_op        (sent1_op),
    .sent1_id        (sent1_id),
    .sent1_seq       (sent1_seq),
    .sent1_flags     (sent1_flags),
    .fence_ack_valid (xbar_fence_ack_valid),
    .fence_ack_id    (xbar_fence_ack_id),
    .waiting0        (waiting0),
    .waiting1        (waiting1),
    .released        (released)
  );

  mem_model u_mem (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .checks_on      (checks_on),
    .seed           (seed),
    .mem_link_up    (mem_link_up),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_req_mask   (mem_req_mask),
    .mem_req_data   (mem_req_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_tag   (mem_fill_tag),
    .mem_fill_err   (mem_fill_err),
    .mem_fill_data  (mem_fill_data)
  );

  ahb_master u_ahb (
    .fab_clk   (fab_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // generate the clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start fab_clk off the core edges, because the two clocks are asynchronous.
  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // watch the link against the core reset
  longint reset_low_edge;
  longint reset_release_edge;
  bit core_reset_seen;
  bit reset_since_rise;
  bit link_seen;

  initial begin
    reset_low_edge = 0;
    reset_release_edge = 0;
    core_reset_seen = 1'b1;
    reset_since_rise = 1'b1;
    link_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && !core_reset_seen) reset_low_edge = cycle;
    if (core_rst_n && core_reset_seen) reset_release_edge = cycle;
    core_reset_seen = !core_rst_n;
    if (!core_rst_n) reset_since_rise = 1'b1;

    if (checks_on) begin
      if (mem_link_up != xbar_link_up) fail("mem_link_up and xbar_link_up differ");
      if (link_seen && !xbar_link_up && !reset_since_rise) fail("xbar_link_up fell without a core reset");
      if (link_seen && xbar_link_up && reset_since_rise && cycle > reset_low_edge + 4) begin
        fail($sformatf("xbar_link_up still 1 at cycle %0d, core_rst_n was sampled low at cycle %0d", cycle, reset_low_edge));
      end
      if (!link_seen && xbar_link_up) begin
        if (cycle - reset_release_edge < 65 || cycle - reset_release_edge > 81) begin
          fail($sformatf("xbar_link_up rose %0d cycles after the core reset release, expected 64 to 80",
                         cycle - reset_release_edge - 1));
        end
        $display("[%0d] link up, %0d cycles after the core reset release", cycle, cycle - reset_release_edge - 1);
        reset_since_rise = 1'b0;
      end
    end
    link_seen = xbar_link_up;
  end

  // watch the register port during a fabric reset
  // The slave samples fab_rst_n and updates its outputs on the rising edge, where this bench
  // also drives the reset, so both are read on the falling edge: from the second falling edge
  // with fab_rst_n low, the slave has sampled the reset on at least one rising edge. Read on
  // the rising edge, the count and the outputs depended on the order in which the simulator
  // ran the processes of one edge, and the final netlist of run r11 failed on that order.
  int fab_reset_edges;

  initial fab_reset_edges = 0;

  always @(negedge fab_clk) begin
    fab_reset_edges = fab_rst_n ? 0 : fab_reset_edges + 1;
    if (checks_on && fab_reset_edges >= 2) begin
      if (!ahb_hreadyout || ahb_hresp) fail("AHB slave not idle OKAY during the fabric reset");
      if (err_irq) fail("err_irq is 1 during the fabric reset");
    end
  end

  // stop a run that hangs
  initial begin
    #100us;
    fail("watchdog: the run took more than 100 us of simulated time");
  end

  // sequencer
  logic [159:0] program_words [0:PROGRAM_SIZE-1];
  bit on_fab_edge;
  longint requests_pushed;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    on_fab_edge = 1'b0;
  endtask

  task automatic fab_edge();
    if (!on_fab_edge) @(posedge fab_clk);
    on_fab_edge = 1'b1;
  endtask

  task automatic ahb(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                     input int cycles, output logic [31:0] rdata, output bit error);
    int waits;
    fab_edge();
    u_ahb.transfer(write, addr, size, wdata, rdata, error, waits);
    if (cycles > 0 && waits + 1 != cycles) begin
      fail($sformatf("AHB %s of offset %h took %0d data-phase cycles, expected %0d", write ? "write" : "read", addr,
                     waits + 1, cycles));
    end
  endtask

  task automatic wait_idle(input int extra, input bit skip_credits);
    longint start;
    start = cycle;
    while (!(u_chan0.idle() && u_chan1.idle() && u_fences.outstanding() == 0 && u_mem.idle())) begin
      core_cycles(1);
      if (cycle - start > 20000) begin
        fail($sformatf("no progress for 20000 cycles: %0d and %0d reads unanswered%s%s, %0d fences unacknowledged%s, %0d fills owed, %0d and %0d requests not sent",
                       u_chan0.outstanding(), u_chan1.outstanding(), u_chan0.describe_outstanding(),
                       u_chan1.describe_outstanding(), u_fences.outstanding(), u_fences.describe_outstanding(),
                       u_mem.owed(), u_chan0.queue.size(), u_chan1.queue.size()));
      end
    end
    core_cycles(extra);
    if (skip_credits || !xbar_link_up) return;

    // every credit must come home once the slice is quiet
    start = cycle;
    while (u_chan0.credits_held() != ENTRIES || u_chan1.credits_held() != ENTRIES) begin
      core_cycles(1);
      if (cycle - start > 50) begin
        fail($sformatf("credits held after the stream: %0d and %0d, expected %0d on each channel",
                       u_chan0.credits_held(), u_chan1.credits_held(), ENTRIES));
      end
    end
  endtask

  // Count the events of a stream that fall in a fixed window of cycles, which starts once the
  // buffer has filled. A window of 1,200 cycles holds a whole number of repeats of any issue
  // pattern up to six cycles long, so the count does not depend on where the window starts.
  localparam int WINDOW_START = 200;
  localparam int WINDOW_CYCLES = 1200;

  task automatic count_window(input string what, ref longint edges [$], output int count);
    longint start;
    count = 0;
    if (edges.size() < 2) begin
      fail($sformatf("no %s measured", what));
      return;
    end
    start = edges[0] + WINDOW_START;
    if (edges[edges.size() - 1] < start + WINDOW_CYCLES) begin
      fail($sformatf("the stream of %s ended at cycle %0d, before its window of cycles %0d to %0d", what,
                     edges[edges.size() - 1], start, start + WINDOW_CYCLES - 1));
    end
    foreach (edges[i]) begin
      if (edges[i] >= start && edges[i] < start + WINDOW_CYCLES) count++;
    end
    $display("[%0d] %0d %s in cycles %0d to %0d", cycle, count, what, start, start + WINDOW_CYCLES - 1);
  endtask

  task automatic report_figure(input int mode);
    int count;
    int loop_cycles;
    int expected;

    // An entry is in use again turnaround + 5 cycles after its request was sampled, so the
    // credit loop allows at most ENTRIES requests in that many cycles.
    loop_cycles = turnaround + 5 > ENTRIES ? turnaround + 5 : ENTRIES;

    case (mode)
      MEASURE_READS: begin
        count_window("read responses", u_chan0.rsp_edges, count);
        $display("FIGURE read_bytes_per_cycle %0.2f", 32.0 * real'(count) / real'(WINDOW_CYCLES));
        expected = (WINDOW_CYCLES / loop_cycles) * ENTRIES;
        if (count < expected) begin
          fail($sformatf("%0d read hits answered in %0d cycles at a credit turnaround of %0d, expected at least %0d",
                         count, WINDOW_CYCLES, turnaround, expected));
        end
      end
      MEASURE_WRITES: begin
        count_window("write hits", u_chan0.write_edges, count);
        $display("FIGURE writes_per_cycle %0.3f", real'(count) / real'(WINDOW_CYCLES));

        // Check writes only at the turnarounds that keep reads at full rate, because the specification
        // gives no write rate for a longer credit loop.
        if (loop_cycles == ENTRIES && count < WINDOW_CYCLES / 2) begin
          fail($sformatf("%0d write hits taken in %0d cycles at a credit turnaround of %0d, expected at least %0d",
                         count, WINDOW_CYCLES, turnaround, WINDOW_CYCLES / 2));
        end
      end
      MEASURE_LATENCY: begin
        count = u_chan0.max_latency > u_chan1.max_latency ? u_chan0.max_latency : u_chan1.max_latency;
        if (count == 0) fail("no read latency measured");
        $display("FIGURE read_hit_cycles %0d", count);
        if (count > 7) fail($sformatf("an isolated read hit took %0d cycles, the limit is 7", count));
      end
      default: ;
    endcase
  endtask

  task automatic run_program();
    int pc;
    logic [159:0] word;
    logic [151:0] args;
    request_t r;
    logic [31:0] rdata;
    bit error;
    int measure_mode;
    int tries;
    int queued [2];
    string text;

    measure_mode = MEASURE_OFF;
    for (pc = 0; pc < PROGRAM_SIZE; pc++) begin
      word = program_words[pc];
      args = word[151:0];
      case (int'(word[159:152]))

        CMD_END: begin
          wait_idle(20, 1'b0);
          $display("[%0d] done: %0d and %0d requests sent, %0d and %0d reads answered, %0d fences acknowledged, %0d AHB transfers",
                   cycle, u_chan0.sent_total, u_chan1.sent_total, u_chan0.answered_total, u_chan1.answered_total,
                   u_fences.acks_total, u_ahb.transfers);
          return;
        end

        CMD_REQ: begin
          r = decode_request(pc, word);
          if (r.op == 2'd2) begin
            u_fences.add_fence(pc, int'(r.id), int'(r.fences_before), r.flags[F_NOACK]);
            u_chan0.push(r);
            u_chan1.push(r);
          end else if (r.chan) begin
            u_chan1.push(r);
          end else begin
            u_chan0.push(r);
          end
          requests_pushed++;
        end

        CMD_WAIT_IDLE: wait_idle(int'(args[31:0]), args[32]);

        CMD_DELAY: core_cycles(int'(args[31:0]));

        CMD_AHB_WRITE: begin
          ahb(1'b1, args[7:0], args[39:8], args[43:41], int'(args[47:44]), rdata, error);
          if (error != args[40]) begin
            fail($sformatf("AHB write of %h to offset %h ended %s, expected %s", args[39:8], args[7:0],
                           error ? "ERROR" : "OKAY", args[40] ? "ERROR" : "OKAY"));
          end
        end

        CMD_AHB_READ: begin
          ahb(1'b0, args[7:0], 32'd0, args[75:73], int'(args[79:76]), rdata, error);
          if (error != args[72]) begin
            fail($sformatf("AHB read of offset %h ended %s, expected %s", args[7:0], error ? "ERROR" : "OKAY",
                           args[72] ? "ERROR" : "OKAY"));
          end else if (!error && (rdata & args[71:40]) != args[39:8]) begin
            fail($sformatf("AHB read of offset %h returned %h, expected %h under mask %h", args[7:0], rdata,
                           args[39:8], args[71:40]));
          end
        end

        CMD_AHB_POLL: begin
          tries = 0;
          do begin
            ahb(1'b0, args[7:0], 32'd0, 3'd2, 1, rdata, error);
            tries++;
            if (error) fail($sformatf("AHB read of offset %h ended ERROR", args[7:0]));
            if (2 * tries > int'(args[103:72])) begin
              fail($sformatf("register at offset %h still %h after %0d fab_clk cycles, expected %h under mask %h",
                             args[7:0], rdata, 2 * tries, args[39:8], args[71:40]));
            end
          end while ((rdata & args[71:40]) != args[39:8]);
        end

        CMD_RESET: begin
          if (args[0]) begin
            $display("[%0d] fabric reset for %0d cycles", cycle, int'(args[31:8]));
            @(posedge fab_clk);
            fab_rst_n <= 1'b0;
            repeat (int'(args[31:8])) @(posedge fab_clk);
            fab_rst_n <= 1'b1;
            on_fab_edge = 1'b1;
          end else begin
            $display("[%0d] core reset for %0d cycles", cycle, int'(args[31:8]));
            @(posedge core_clk);
            core_rst_n <= 1'b0;
            core_cycles(int'(args[31:8]));
            core_rst_n <= 1'b1;

            // Queue nothing new until the link has fallen, because the crossbar discards what it holds then.
            tries = 0;
            while (xbar_link_up) begin
              core_cycles(1);
              tries++;
              if (tries > 8) fail("xbar_link_up did not fall after the core reset");
            end
            core_cycles(1);
          end
        end

        CMD_MEM_CFG: u_mem.configure(int'(args[7:0]), int'(args[15:8]), int'(args[23:16]), args[24]);

        CMD_FILL_ERR: u_mem.arm_error(args[34:0]);

        CMD_FILL_TAG: u_mem.inject(int'(args[3:0]));

        CMD_CHECK_MEM: u_mem.check(args[34:0], args[66:35], args[85], args[67], int'(args[75:68]), args[76],
                                   int'(args[84:77]));

        CMD_HOLD: begin
          if (args[0]) u_chan1.set_hold(args[1]);
          else u_chan0.set_hold(args[1]);
        end

        CMD_PHASE: begin
          text = "";
          for (int k = 18; k >= 0; k--) begin
            if (args[8*k +: 8] != 8'd0) text = {text, string'(args[8*k +: 8])};
          end
          $display("[%0d] phase: %s", cycle, text);
        end

        CMD_MEASURE: begin
          report_figure(measure_mode);
          measure_mode = int'(args[1:0]);
          u_chan0.set_measure(measure_mode);
          u_chan1.set_measure(measure_mode);
        end

        CMD_COUNT_CLEAR: u_mem.clear_counts();

        CMD_CHECK_QUIET: u_mem.check_quiet();

        CMD_MEM_ALTERNATE: begin
          // Count the memory requests queued by the requests that have left each buffer. A request
          // not yet sent, or sent and not yet credited back, has queued nothing.
          queued[0] = int'(args[7:0]) * (int'(args[23:8]) - u_chan0.queue.size() - (ENTRIES - u_chan0.credits_held()));
          queued[1] = int'(args[7:0]) * (int'(args[39:24]) - u_chan1.queue.size() - (ENTRIES - u_chan1.credits_held()));
          u_mem.expect_alternation(2 * (queued[0] < queued[1] ? queued[0] : queued[1]));
        end

        CMD_CHECK_IRQ: begin
          repeat (3) @(posedge fab_clk);
          on_fab_edge = 1'b1;
          if (err_irq != args[0]) fail($sformatf("err_irq is %0d, expected %0d", err_irq, args[0]));
        end

        default: fail($sformatf("record %0d holds unknown command %0d", pc, word[159:152]));
      endcase
    end
    fail("the case file has no end record");
  endtask

  initial begin
    int file;
    string path;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    on_fab_edge = 1'b0;
    requests_pushed = 0;

    // read the run options and its case file
    if (!$value$plusargs("test=%s", test)) fail("no +test given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("turnaround=%d", turnaround)) turnaround = 1;
    path = test == "random" ? $sformatf("tests/cases/%s_%0d.hex", test, seed) : {"tests/cases/", test, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s is missing", path));
    $fclose(file);
    foreach (program_words[i]) program_words[i] = '0;
    $readmemh(path, program_words);
    $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns, credit turnaround %0d, case file %s",
             test, seed, core_period_ns, FAB_PERIOD_NS, turnaround, path);

    // hold both resets, then release each on its own clock
    repeat (4) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    checks_on <= 1'b1;
    @(posedge core_clk);
    while (!xbar_link_up) begin
      @(posedge core_clk);
      if (cycle > 400) fail("xbar_link_up never rose after the first reset");
    end

    run_program();
    $display("BENCH PASS");
    $finish;
  end

endmodule
