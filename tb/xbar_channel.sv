// Crossbar channel model

`timescale 1ns/1ps

module xbar_channel
  import llc_tb_pkg::*;
#(
  parameter int CHAN = 0
) (
  input  logic         core_clk,
  input  longint       cycle,
  input  logic         checks_on,
  input  int           turnaround,
  input  int           released [64],
  input  logic         link_up,
  output logic         req_valid,
  output logic [1:0]   req_op,
  output logic [5:0]   req_id,
  output logic [39:0]  req_addr,
  output logic [31:0]  req_mask,
  output logic [255:0] req_data,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_id,
  input  logic [34:0]  rsp_addr,
  input  logic         rsp_err,
  input  logic [255:0] rsp_data,
  output logic         sent_valid,
  output logic [1:0]   sent_op,
  output logic [5:0]   sent_id,
  output int unsigned  sent_seq,
  output logic [7:0]   sent_flags,
  output int           waiting_epoch [64]
);

  typedef struct {
    request_t req;
    longint sampled;
  } pending_t;

  typedef struct {
    bit [5:0] id;
    bit [34:0] addr;
    longint sampled;
    int epoch;
  } waiting_t;

  // writes that cannot merge before an older read of their half-line has responded
  waiting_t waiting [$];

  request_t queue [$];
  pending_t reads [$];
  longint credit_due [$];
  int credits;
  bit held;
  int idle_cycles;
  bit link_seen;
  longint link_rise;
  bit credit_since_rise;

  // statistics and measurements
  int sent_total;
  int answered_total;
  int measure_mode;
  longint rsp_edges [$];
  int max_latency;
  longint write_edges [$];

  initial begin
    req_valid = 1'b0;
    req_op = '0;
    req_id = '0;
    req_addr = '0;
    req_mask = '0;
    req_data = '0;
    sent_valid = 1'b0;
    sent_op = '0;
    sent_id = '0;
    sent_seq = 0;
    sent_flags = '0;
    credits = 0;
    held = 1'b0;
    idle_cycles = 0;
    link_seen = 1'b0;
    link_rise = 0;
    credit_since_rise = 1'b0;
    sent_total = 0;
    answered_total = 0;
    measure_mode = MEASURE_OFF;
    max_latency = 0;
    foreach (waiting_epoch[r]) waiting_epoch[r] = 32'h7FFFFFFF;
  end

  task automatic push(input request_t r);
    queue.push_back(r);
  endtask

  task automatic set_hold(input bit on);
    held = on;
  endtask

  task automatic set_measure(input int mode);
    measure_mode = mode;
    rsp_edges.delete();
    max_latency = 0;
    write_edges.delete();
  endtask

  function automatic bit idle();
    return queue.size() == 0 && reads.size() == 0;
  endfunction

  function automatic int credits_held();
    return credits + credit_due.size();
  endfunction

  function automatic int outstanding();
    return reads.size();
  endfunction

  function automatic string describe_outstanding();
    string text;
    text = "";
    foreach (reads[i]) begin
      if (i < 4) text = {text, $sformatf(" [record %0d id %0d addr %h sampled %0d]", reads[i].req.seq,
                                        reads[i].req.id, reads[i].req.addr, reads[i].sampled)};
    end
    return text;
  endfunction

  function automatic bit blocked(input request_t r);
    if (r.op == 2'd0 || r.op == 2'd3 || r.flags[F_FORCE]) return 1'b0;
    return int'(r.fences_before) - released[r.id] >= EPOCHS;
  endfunction

  // A write behind a read of its half-line merges only after that read has responded.
  task automatic note_write(input request_t r, input longint sampled);
    int epoch;
    bit behind;
    behind = 1'b0;
    foreach (reads[i]) begin
      if (reads[i].req.addr == r.addr) behind = 1'b1;
    end
    if (!behind) return;
    epoch = int'(r.fences_before);
    if (r.flags[F_FORCE] && epoch > 0) epoch--;
    waiting.push_back('{id: r.id, addr: r.addr, sampled: sampled, epoch: epoch});
  endtask

  task automatic update_waiting();
    bit behind;
    foreach (waiting_epoch[r]) waiting_epoch[r] = 32'h7FFFFFFF;
    for (int i = waiting.size() - 1; i >= 0; i--) begin
      behind = 1'b0;
      foreach (reads[j]) begin
        if (reads[j].req.addr == waiting[i].addr && reads[j].sampled < waiting[i].sampled) behind = 1'b1;
      end
      if (!behind) waiting.delete(i);
    end
    foreach (waiting[i]) begin
      if (waiting[i].epoch < waiting_epoch[waiting[i].id]) waiting_epoch[waiting[i].id] = waiting[i].epoch;
    end
  endtask

  task automatic take_response();
    int found;
    pending_t p;
    found = -1;
    foreach (reads[i]) begin
      if (found < 0 && reads[i].req.id == rsp_id && reads[i].req.addr == rsp_addr) found = i;
    end
    if (found < 0) begin
      fail($sformatf("channel %0d: response id %0d addr %h matches no outstanding read", CHAN, rsp_id, rsp_addr));
      return;
    end
    p = reads[found];
    if (p.req.flags[F_ERR]) begin
      if (!rsp_err) fail($sformatf("channel %0d: read of record %0d (id %0d addr %h) expected rsp_err", CHAN,
                                   p.req.seq, p.req.id, p.req.addr));
    end else if (rsp_err) begin
      fail($sformatf("channel %0d: read of record %0d (id %0d addr %h) returned rsp_err", CHAN,
                     p.req.seq, p.req.id, p.req.addr));
    end else if (!p.req.flags[F_NODATA] && digest(rsp_data) != p.req.value) begin
      fail($sformatf("channel %0d: read of record %0d (id %0d addr %h, sampled at cycle %0d) returned %h, digest %h, expected digest %h",
                     CHAN, p.req.seq, p.req.id, p.req.addr, p.sampled, rsp_data, digest(rsp_data), p.req.value));
    end
    reads.delete(found);
    answered_total++;

    // record the measurements
    if (measure_mode == MEASURE_READS && p.req.flags[F_MEASURE]) rsp_edges.push_back(cycle);
    if (measure_mode == MEASURE_LATENCY && p.req.flags[F_MEASURE] && int'(cycle - p.sampled) > max_latency) begin
      max_latency = int'(cycle - p.sampled);
    end
  endtask

  always @(posedge core_clk) begin
    request_t r;

    // follow the link
    if (link_seen && !link_up) begin
      if (queue.size() > 0 || reads.size() > 0) begin
        $display("[%0d] channel %0d: link down, %0d held requests discarded, %0d reads ended", cycle, CHAN,
                 queue.size(), reads.size());
      end
      queue.delete();
      reads.delete();
      waiting.delete();
      credit_due.delete();
      credits = 0;
    end
    if (!link_seen && link_up) begin
      link_rise = cycle;
      credit_since_rise = 1'b0;
    end
    link_seen = link_up;

    // check the slice while its link is down
    if (checks_on && !link_up) begin
      if (req_credit) fail($sformatf("channel %0d: credit returned while xbar_link_up is 0", CHAN));
      if (rsp_valid) fail($sformatf("channel %0d: response while xbar_link_up is 0", CHAN));
    end

    // collect credits after the turnaround
    if (checks_on && link_up && req_credit) begin
      credit_due.push_back(cycle + longint'(turnaround) - 1);
      credit_since_rise = 1'b1;
    end
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits++;
    end
    if (checks_on && credits_held() > ENTRIES) begin
      fail($sformatf("channel %0d: the slice returned more than %0d credits", CHAN, ENTRIES));
    end
    if (checks_on && link_up && !credit_since_rise && cycle > link_rise + 4) begin
      fail($sformatf("channel %0d: no credit within four cycles of xbar_link_up rising at cycle %0d", CHAN, link_rise));
    end

    // check responses
    if (checks_on && link_up && rsp_valid) take_response();
    update_waiting();

    // send the next request
    req_valid <= 1'b0;
    sent_valid <= 1'b0;
    idle_cycles++;
    if (!held && queue.size() > 0 && (link_up || queue[0].flags[F_LINKDOWN])) begin
      r = queue[0];

      // A request marked for the link-down window goes only while xbar_link_up is 0.
      if (link_up && r.flags[F_LINKDOWN]) begin
        fail($sformatf("channel %0d: request of record %0d was meant for a link that is down, but xbar_link_up is 1",
                       CHAN, r.seq));
      end

      // A fence goes without a credit only on the channel that its record names.
      if (r.op == 2'd2 && r.chan != 1'(CHAN)) r.flags[F_NOCREDIT] = 1'b0;

      // The slice counts the crossbar's credits, so a request without one is sent only at a count of zero.
      if (idle_cycles > int'(r.gap) && !blocked(r) &&
          (r.flags[F_NOCREDIT] ? credits_held() == 0 : credits > 0)) begin
        void'(queue.pop_front());
        req_valid <= 1'b1;
        req_op <= r.op;
        req_id <= r.id;
        req_addr <= (r.op == 2'd2) ? 40'd0 : {r.addr, 5'd0};
        req_mask <= r.mask;
        req_data <= write_data(r.op == 2'd1 ? r.value : ~r.seq);
        sent_valid <= 1'b1;
        sent_op <= r.op;
        sent_id <= r.id;
        sent_seq <= r.seq;
        sent_flags <= r.flags;
        if (!r.flags[F_NOCREDIT]) credits--;
        idle_cycles = 0;
        sent_total++;
        if (r.op == 2'd1 && !r.flags[F_DISCARD] && !r.flags[F_NOCREDIT]) note_write(r, cycle + 1);
        if (r.op == 2'd0 && !r.flags[F_DISCARD]) reads.push_back('{req: r, sampled: cycle + 1});
        if (measure_mode == MEASURE_WRITES && r.op == 2'd1 && r.flags[F_MEASURE]) write_edges.push_back(cycle + 1);
      end
    end
  end

endmodule
