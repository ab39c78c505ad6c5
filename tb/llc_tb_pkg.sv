// LLC slice testbench package

package llc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // record commands, as written by tests/gen_cases.py
  localparam int CMD_END = 0;
  localparam int CMD_REQ = 1;
  localparam int CMD_WAIT_IDLE = 2;
  localparam int CMD_DELAY = 3;
  localparam int CMD_AHB_WRITE = 4;
  localparam int CMD_AHB_READ = 5;
  localparam int CMD_AHB_POLL = 6;
  localparam int CMD_RESET = 7;
  localparam int CMD_MEM_CFG = 8;
  localparam int CMD_FILL_ERR = 9;
  localparam int CMD_FILL_TAG = 10;
  localparam int CMD_CHECK_MEM = 11;
  localparam int CMD_HOLD = 12;
  localparam int CMD_PHASE = 13;
  localparam int CMD_MEASURE = 14;
  localparam int CMD_COUNT_CLEAR = 15;
  localparam int CMD_CHECK_IRQ = 16;
  localparam int CMD_MEM_ALTERNATE = 17;
  localparam int CMD_CHECK_QUIET = 18;

  // request flags
  localparam int F_FORCE = 0;
  localparam int F_NOCREDIT = 1;
  localparam int F_ERR = 2;
  localparam int F_DISCARD = 3;
  localparam int F_NOACK = 4;
  localparam int F_NODATA = 5;
  localparam int F_MEASURE = 6;
  localparam int F_LINKDOWN = 7;

  // measurements
  localparam int MEASURE_OFF = 0;
  localparam int MEASURE_READS = 1;
  localparam int MEASURE_WRITES = 2;
  localparam int MEASURE_LATENCY = 3;

  // The slice is built with its default EPOCHS, and the bench never overrides it.
  localparam int EPOCHS = 1;

  localparam int ENTRIES = 8;

  // An acknowledgement may still be judged against the old count for two cycles, so a
  // requester waits one more before it uses the room that an acknowledgement freed.
  localparam int ACK_SETTLE = 3;

  typedef struct {
    int unsigned seq;
    bit chan;
    bit [1:0] op;
    bit [5:0] id;
    bit [34:0] addr;
    bit [31:0] mask;
    bit [31:0] value;
    int unsigned gap;
    bit [7:0] flags;
    int unsigned fences_before;
  } request_t;

  function automatic request_t decode_request(input int unsigned seq, input logic [159:0] word);
    request_t r;
    r.seq = seq;
    r.chan = word[148];
    r.op = word[147:146];
    r.id = word[145:140];
    r.addr = word[139:105];
    r.mask = word[103:72];
    r.value = word[71:40];
    r.gap = int'(word[39:32]);
    r.flags = word[31:24];
    r.fences_before = int'(word[15:0]);
    return r;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] write_data(input logic [31:0] seed);
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = mix32((seed * 32'd8 + 32'(j)) ^ 32'hA5A5A5A5);
    end
    return data;
  endfunction

  function automatic logic [255:0] init_data(input logic [34:0] addr);
    logic [255:0] data;
    logic [31:0] low_hash;
    low_hash = mix32(addr[31:0]);
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = mix32(low_hash + {29'd0, addr[34:32]} * 32'h10001 + 32'(j) + 32'h7F4A7C15);
    end
    return data;
  endfunction

  function automatic logic [31:0] digest(input logic [255:0] data);
    logic [31:0] value;
    value = 32'h811C9DC5;
    for (int j = 0; j < 8; j++) begin
      value = mix32(value ^ data[32*j +: 32]);
    end
    return value;
  endfunction

  // Draw a bench random number from a seed and a running count, so runs repeat on any simulator.
  function automatic int unsigned draw(input int unsigned seed, input int unsigned count, input int unsigned range);
    if (range == 0) return 0;
    return mix32(mix32(seed) ^ count) % range;
  endfunction

  bit failed = 1'b0;

  task automatic fail(input string text);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    $finish;
  endtask

endpackage
