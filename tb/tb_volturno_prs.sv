`timescale 1ns/1ps

module tb_volturno_prs;

  localparam int PORTS = 6;
  localparam int TEMPLATES = 136;
  localparam int GRAPHS = 64;
  localparam int STEPS = 64;
  localparam int POOL_SLOTS = 64;
  localparam int SECTIONS = 5;
  localparam int RUNS = 12;
  localparam int GENERATIONS = 1024;
  // the design's default; tests/bench_contexts.sh changes it with the instance
  localparam int CONTEXTS = 4;
  localparam int RESULT_ENTRIES = CONTEXTS + 1;

  localparam logic [31:0] ID_VALUE = 32'h5052_5301;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_PATCH = 12'h014;
  localparam logic [11:0] ADDR_STAGE = 12'h400;
  localparam logic [11:0] ADDR_REFCOUNT = 12'h800;
  localparam logic [11:0] ADDR_REFADD = 12'hC00;

  localparam logic [198:0] MALFORMED_RESULT = {3'd6, 196'd0};
  localparam logic [198:0] NO_GRAPH_RESULT = {3'd7, 196'd0};

  // numbering shared with model/prs_model.py
  localparam int RUN_WORKLOAD = 0, RUN_SATURATE = 1, RUN_IDLE = 2, RUN_PATCH = 3,
                 RUN_FIRST_GRAPH = 4, RUN_LIMITS = 5, RUN_ORDER = 6, RUN_RESET_CORE = 7,
                 RUN_RESET_HOST = 8, RUN_RESET_BOTH = 9, RUN_REFCOUNT = 10, RUN_RANDOM = 11;
  localparam int POOL_WORKLOAD = 0, POOL_MIXED = 1, POOL_ORDER = 2, POOL_LIMITS = 3,
                 POOL_SPLIT = 4;
  localparam int SEC_NO_GRAPH = 0, SEC_LIMITS = 1, SEC_MALFORMED = 2, SEC_FULL = 3,
                 SEC_RANDOM = 4;
  localparam int MODE_PLAIN = 0, MODE_OFFSET = 1, MODE_BUSY = 2, MODE_IDLE_PORT = 3,
                 MODE_IDLE_PORT0 = 4, MODE_LOOP = 5, MODE_COLLIDE = 6, MODE_REFADD = 7;
  localparam int FIX_NONE = 0, FIX_ROOT = 1, FIX_FREE_ROW = 2;

  localparam int RESP_OKAY = 0, RESP_ERROR = 1, RESP_ABORT = 2;
  localparam int KIND_NONE = 0, KIND_PARSE = 1, KIND_MALFORMED = 2;
  localparam int SOURCE_IDLE = 0, SOURCE_POOL = 1, SOURCE_STREAM = 2;
  localparam int PICK_CYCLE = 0, PICK_RANDOM = 1, PICK_ORDER = 2;
  localparam int READY_ALWAYS = 0, READY_RANDOM = 1, READY_STALL = 2;

  // clk edges after an rst_n change within which the ports may still act:
  // two synchronizer flops, then the ready register, then the engine reset.
  // The bench never moves rst_n within 20 ps of a clk edge, so the count
  // is exact.
  localparam int READY_DROP_EDGES = 3;
  localparam int RESULT_STOP_EDGES = 4;
  localparam int READY_RISE_EDGES = 2;

  // an OKAY that ends later than this after rst_n falls cannot come from
  // the core: it is in reset four clk edges after the fall, and an
  // acknowledge sent before that needs three hclk edges to cross and end
  // the transfer
  localparam real LATE_OKAY_NS = 15.0;

  // ports

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic pkt_valid [PORTS] = '{default: 1'b0};
  logic pkt_sop [PORTS] = '{default: 1'b0};
  logic pkt_eop [PORTS] = '{default: 1'b0};
  logic [5:0] pkt_count [PORTS] = '{default: 6'd0};
  logic [255:0] pkt_data [PORTS] = '{default: 256'd0};
  wire pkt_ready [PORTS];
  wire res_valid [PORTS];
  wire [3:0] res_count [PORTS];
  wire [2:0] res_status [PORTS];
  wire res_version [PORTS];
  wire [95:0] res_id [PORTS];
  wire [95:0] res_offset [PORTS];
  logic res_ready [PORTS] = '{default: 1'b0};

  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  volturno_prs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pkt0_valid  (pkt_valid[0]),
    .pkt0_sop    (pkt_sop[0]),
    .pkt0_eop    (pkt_eop[0]),
    .pkt0_count  (pkt_count[0]),
    .pkt0_data   (pkt_data[0]),
    .pkt0_ready  (pkt_ready[0]),
    .res0_valid  (res_valid[0]),
    .res0_count  (res_count[0]),
    .res0_status (res_status[0]),
    .res0_version(res_version[0]),
    .res0_id     (res_id[0]),
    .res0_offset (res_offset[0]),
    .res0_ready  (res_ready[0]),
    .pkt1_valid  (pkt_valid[1]),
    .pkt1_sop    (pkt_sop[1]),
    .pkt1_eop    (pkt_eop[1]),
    .pkt1_count  (pkt_count[1]),
    .pkt1_data   (pkt_data[1]),
    .pkt1_ready  (pkt_ready[1]),
    .res1_valid  (res_valid[1]),
    .res1_count  (res_count[1]),
    .res1_status (res_status[1]),
    .res1_version(res_version[1]),
    .res1_id     (res_id[1]),
    .res1_offset (res_offset[1]),
    .res1_ready  (res_ready[1]),
    .pkt2_valid  (pkt_valid[2]),
    .pkt2_sop    (pkt_sop[2]),
    .pkt2_eop    (pkt_eop[2]),
    .pkt2_count  (pkt_count[2]),
    .pkt2_data   (pkt_data[2]),
    .pkt2_ready  (pkt_ready[2]),
    .res2_valid  (res_valid[2]),
    .res2_count  (res_count[2]),
    .res2_status (res_status[2]),
    .res2_version(res_version[2]),
    .res2_id     (res_id[2]),
    .res2_offset (res_offset[2]),
    .res2_ready  (res_ready[2]),
    .pkt3_valid  (pkt_valid[3]),
    .pkt3_sop    (pkt_sop[3]),
    .pkt3_eop    (pkt_eop[3]),
    .pkt3_count  (pkt_count[3]),
    .pkt3_data   (pkt_data[3]),
    .pkt3_ready  (pkt_ready[3]),
    .res3_valid  (res_valid[3]),
    .res3_count  (res_count[3]),
    .res3_status (res_status[3]),
    .res3_version(res_version[3]),
    .res3_id     (res_id[3]),
    .res3_offset (res_offset[3]),
    .res3_ready  (res_ready[3]),
    .pkt4_valid  (pkt_valid[4]),
    .pkt4_sop    (pkt_sop[4]),
    .pkt4_eop    (pkt_eop[4]),
    .pkt4_count  (pkt_count[4]),
    .pkt4_data   (pkt_data[4]),
    .pkt4_ready  (pkt_ready[4]),
    .res4_valid  (res_valid[4]),
    .res4_count  (res_count[4]),
    .res4_status (res_status[4]),
    .res4_version(res_version[4]),
    .res4_id     (res_id[4]),
    .res4_offset (res_offset[4]),
    .res4_ready  (res_ready[4]),
    .pkt5_valid  (pkt_valid[5]),
    .pkt5_sop    (pkt_sop[5]),
    .pkt5_eop    (pkt_eop[5]),
    .pkt5_count  (pkt_count[5]),
    .pkt5_data   (pkt_data[5]),
    .pkt5_ready  (pkt_ready[5]),
    .res5_valid  (res_valid[5]),
    .res5_count  (res_count[5]),
    .res5_status (res_status[5]),
    .res5_version(res_version[5]),
    .res5_id     (res_id[5]),
    .res5_offset (res_offset[5]),
    .res5_ready  (res_ready[5]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case files

  logic [255:0] beat_mem [TEMPLATES * 8];
  logic [8:0] length_mem [TEMPLATES];
  logic [198:0] expect_mem [GRAPHS * TEMPLATES];
  logic [127:0] row_mem [1024];
  logic [31:0] patch_mem [128];
  logic [43:0] script_mem [RUNS * STEPS];
  logic [175:0] refs_mem [RUNS * STEPS];
  logic [7:0] pool_mem [5 * POOL_SLOTS];
  logic [31:0] stream_mem [8192];
  logic [31:0] stream_index_mem [SECTIONS * PORTS];

  task automatic load_cases();
    $readmemh("tests/cases/beats.hex", beat_mem);
    $readmemh("tests/cases/lengths.hex", length_mem);
    $readmemh("tests/cases/expect.hex", expect_mem);
    $readmemh("tests/cases/rows.hex", row_mem);
    $readmemh("tests/cases/patches.hex", patch_mem);
    $readmemh("tests/cases/script.hex", script_mem);
    $readmemh("tests/cases/refs.hex", refs_mem);
    $readmemh("tests/cases/pools.hex", pool_mem);
    $readmemh("tests/cases/stream.hex", stream_mem);
    $readmemh("tests/cases/stream_index.hex", stream_index_mem);
    if (!script_mem[0][40] || length_mem[0] == 0) begin
      $display("BENCH ERROR case files missing or empty in tests/cases");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // run selection

  string test_name = "workload";
  string run_names [RUNS] = '{"workload", "saturate", "idle", "patch", "first_graph", "limits",
                              "order", "reset_core", "reset_host", "reset_both", "refcount",
                              "random"};
  int run = -1;
  real period_ns = 1.111;
  real clk_high_ns = 0.555;
  int unsigned seed = 1;
  bit configured = 1'b0;
  real hclk_offset_ns = 0.0;
  real hclk_stretch_ns = 0.0;
  real watchdog_ns = 400000.0;

  // errors

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("BENCH ERROR further errors are counted but not shown");
  endfunction

  function automatic string status_name(logic [2:0] code);
    case (code)
      3'd0: return "OK";
      3'd1: return "MISS";
      3'd2: return "VERSION";
      3'd3: return "MAX_HEADERS";
      3'd4: return "PAST_END";
      3'd5: return "KEY_PAST_END";
      3'd6: return "MALFORMED";
      default: return "NO_GRAPH";
    endcase
  endfunction

  function automatic string describe(logic [198:0] result);
    string text;
    text = $sformatf("%s/%0d", status_name(result[198:196]), result[195:192]);
    for (int i = 0; i < 12; i++)
      if (i < result[195:192] || result[96 + 8 * i +: 8] != 0 || result[8 * i +: 8] != 0)
        text = {text, $sformatf(" %02h@%0d", result[96 + 8 * i +: 8], result[8 * i +: 8])};
    return text;
  endfunction

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "no response (host reset)";
    endcase
  endfunction

  // xorshift, so every simulator draws the same numbers

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // clocks

  longint clk_edges = 0;
  longint hclk_edges = 0;
  realtime clk_edge_time = -1.0;
  realtime hclk_edge_time = -1.0;

  initial begin
    wait (configured);
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(hclk_offset_ns);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #(1.25 + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_edge_time = $realtime;
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // graph generations seen by the packets

  int generation_issued = 0;
  int generation_done = 0;
  int generation_graph [GENERATIONS] = '{default: 0};
  bit generation_version [GENERATIONS] = '{default: 1'b0};
  bit generation_version_known [GENERATIONS] = '{default: 1'b0};
  bit admission_version = 1'b0;
  bit graph_loaded = 1'b0;
  bit first_commit = 1'b1;

  function automatic void new_empty_generation();
    if (generation_issued + 1 >= GENERATIONS) begin
      fail("generation table full");
      return;
    end
    generation_issued++;
    generation_graph[generation_issued] = 0;
    generation_version[generation_issued] = 1'b0;
    generation_version_known[generation_issued] = 1'b0;
    generation_done = generation_issued;
    graph_loaded = 1'b0;
    first_commit = 1'b1;
  endfunction

  // per-port scoreboard and sources

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] template_index;
    logic [15:0] generation;
  } expect_t;

  // rings rather than queues: Verilator 5.046 drops push_back on an
  // element of an array of queues picked by a variable index
  localparam int RING = 256;
  expect_t expect_ring [PORTS][RING];
  int expect_head [PORTS] = '{default: 0};
  int expect_tail [PORTS] = '{default: 0};

  function automatic int outstanding(int p);
    return expect_tail[p] - expect_head[p];
  endfunction

  function automatic void expect_push(int p, expect_t item);
    if (outstanding(p) >= RING) begin
      fail($sformatf("port %0d: more than %0d results outstanding", p, RING));
      return;
    end
    expect_ring[p][expect_tail[p] % RING] = item;
    expect_tail[p]++;
  endfunction

  function automatic expect_t expect_pop(int p);
    expect_t item;
    item = expect_ring[p][expect_head[p] % RING];
    expect_head[p]++;
    return item;
  endfunction

  int source [PORTS] = '{default: SOURCE_IDLE};
  int pool_id [PORTS] = '{default: 0};
  int pick_mode [PORTS] = '{default: PICK_CYCLE};
  int interval [PORTS] = '{default: 0};
  int max_gap [PORTS] = '{default: 0};
  int heads_left [PORTS] = '{default: 0};
  longint next_start [PORTS] = '{default: 0};
  int gap_left [PORTS] = '{default: 0};
  int pick_count [PORTS] = '{default: 0};
  bit in_head [PORTS] = '{default: 1'b0};
  int head_template [PORTS] = '{default: 0};
  int head_beat [PORTS] = '{default: 0};
  int stream_position [PORTS] = '{default: 0};
  int stream_end [PORTS] = '{default: 0};
  bit stream_gap_loaded [PORTS] = '{default: 1'b0};
  int beat_source [PORTS] = '{default: SOURCE_IDLE};
  int beat_kind [PORTS] = '{default: KIND_NONE};
  int beat_template [PORTS] = '{default: 0};
  bit beat_taken [PORTS] = '{default: 1'b0};

  int ready_mode [PORTS] = '{default: READY_ALWAYS};
  int ready_percent [PORTS] = '{default: 100};
  int stall_low [PORTS] = '{default: 0};
  int stall_high [PORTS] = '{default: 1};
  int stall_count [PORTS] = '{default: 0};
  bit result_waiting [PORTS] = '{default: 1'b0};
  logic [199:0] result_held [PORTS] = '{default: 200'd0};

  int heads_sent [PORTS] = '{default: 0};
  int beats_sent [PORTS] = '{default: 0};
  int eops_sent [PORTS] = '{default: 0};
  int results_seen [PORTS] = '{default: 0};
  int results_since_reset [PORTS] = '{default: 0};
  longint results_total = 0;
  longint results_checked = 0;
  int version_errors = 0;

  bit checks_on = 1'b0;
  bit idle_window = 1'b0;

  // core reset bookkeeping, written where the bench drives rst_n

  longint core_fall_edges = 0;
  longint core_rise_edges = -100;
  bit core_killed = 1'b0;

  function automatic void kill_core_state();
    for (int p = 0; p < PORTS; p++) begin
      expect_head[p] = expect_tail[p];
      result_waiting[p] = 1'b0;
      results_since_reset[p] = 0;
    end
    new_empty_generation();
    core_killed = 1'b1;
  endfunction

  function automatic void core_reset_window();
    longint since_fall;
    longint since_rise;
    since_fall = clk_edges - core_fall_edges;
    since_rise = clk_edges - core_rise_edges;
    if (!rst_n && since_fall >= RESULT_STOP_EDGES && !core_killed)
      kill_core_state();
    if (!checks_on)
      return;
    for (int p = 0; p < PORTS; p++)
      if (pkt_ready[p] && ((!rst_n && since_fall >= READY_DROP_EDGES) ||
                           (rst_n && since_rise <= READY_RISE_EDGES)))
        fail($sformatf("port %0d: pkt_ready high while the core is in reset", p));
  endfunction

  // results

  function automatic void check_result(int p, logic [198:0] observed, logic version);
    expect_t item;
    logic [198:0] wanted;
    bit matched;
    int graph;
    results_seen[p]++;
    results_since_reset[p]++;
    results_total++;
    if (outstanding(p) == 0)
      return;
    item = expect_pop(p);
    matched = 1'b0;
    wanted = '0;
    for (int g = int'(item.generation); g <= generation_issued; g++) begin
      graph = generation_graph[g];
      if (item.kind == KIND_MALFORMED) begin
        wanted = MALFORMED_RESULT;
        if (observed == MALFORMED_RESULT &&
            (!generation_version_known[g] || version == generation_version[g]))
          matched = 1'b1;
      end else if (graph == 0) begin
        wanted = NO_GRAPH_RESULT;
        if (observed == NO_GRAPH_RESULT &&
            (!generation_version_known[g] || version == generation_version[g]))
          matched = 1'b1;
      end else begin
        wanted = expect_mem[graph * TEMPLATES + int'(item.template_index)];
        if (observed == wanted && version == generation_version[g])
          matched = 1'b1;
      end
    end
    results_checked++;
    if (observed[198:196] == 3'd2)
      version_errors++;
    if (!matched)
      fail($sformatf("port %0d result %0d (template %0d, generations %0d..%0d): got %s v%0d, expected %s v%0d",
                     p, results_seen[p], item.template_index, item.generation, generation_issued,
                     describe(observed), version, describe(wanted),
                     generation_version[generation_issued]));
  endfunction

  function automatic void drive_results(int p);
    logic [198:0] observed;
    case (ready_mode[p])
      READY_ALWAYS: res_ready[p] = 1'b1;
      READY_RANDOM: res_ready[p] = random_below(100) < ready_percent[p];
      default: begin
        stall_count[p]++;
        if (stall_count[p] >= stall_low[p] + stall_high[p])
          stall_count[p] = 0;
        res_ready[p] = stall_count[p] >= stall_low[p];
      end
    endcase
    if (!checks_on)
      return;
    observed = {res_status[p], res_count[p], res_id[p], res_offset[p]};
    if (result_waiting[p] && rst_n && clk_edges - core_rise_edges > RESULT_STOP_EDGES) begin
      if (!res_valid[p])
        fail($sformatf("port %0d: res_valid fell before res_ready", p));
      else if ({res_version[p], observed} != result_held[p])
        fail($sformatf("port %0d: result changed while res_valid waited for res_ready", p));
    end
    if (res_valid[p] && !result_waiting[p] && outstanding(p) == 0)
      fail($sformatf("port %0d: result offered with no packet waiting for one: %s",
                     p, describe(observed)));
    // Until each result entry has been taken once after a reset, an idle port
    // shows an entry that still holds its reset value.
    if (!res_valid[p] && core_killed && rst_n && clk_edges - core_rise_edges > RESULT_STOP_EDGES &&
        outstanding(p) == 0 && results_since_reset[p] < RESULT_ENTRIES &&
        {res_version[p], observed} != 200'd0)
      fail($sformatf("port %0d: idle result fields read %s v%0d after %0d results since reset",
                     p, describe(observed), res_version[p], results_since_reset[p]));
    result_waiting[p] = 1'b0;
    if (res_valid[p]) begin
      if (res_ready[p])
        check_result(p, observed, res_version[p]);
      else begin
        result_waiting[p] = 1'b1;
        result_held[p] = {res_version[p], observed};
      end
    end
  endfunction

  // beats

  function automatic int pick_template(int p);
    int size;
    int index;
    int count;
    size = pool_mem[pool_id[p] * POOL_SLOTS];
    count = pick_count[p]++;
    case (pick_mode[p])
      PICK_RANDOM: index = random_below(size);
      PICK_ORDER: index = (count % 21 == 0) ? 0 : 1 + count % (size - 1);
      default: index = (count + 5 * p) % size;
    endcase
    return pool_mem[pool_id[p] * POOL_SLOTS + 1 + index];
  endfunction

  function automatic void present_pool_beat(int p);
    int length;
    int beats;
    length = length_mem[head_template[p]];
    beats = (length + 31) / 32;
    pkt_valid[p] = 1'b1;
    pkt_sop[p] = head_beat[p] == 0;
    pkt_eop[p] = head_beat[p] == beats - 1;
    pkt_count[p] = 6'(head_beat[p] == beats - 1 ? length - 32 * head_beat[p] : 32);
    pkt_data[p] = beat_mem[head_template[p] * 8 + head_beat[p]];
    beat_kind[p] = KIND_PARSE;
    beat_template[p] = head_template[p];
    beat_source[p] = SOURCE_POOL;
  endfunction

  function automatic void next_beat(int p);
    logic [31:0] entry;
    pkt_valid[p] = 1'b0;
    if (in_head[p]) begin
      present_pool_beat(p);
    end else if (source[p] == SOURCE_POOL) begin
      if (heads_left[p] == 0 || clk_edges < next_start[p])
        return;
      if (gap_left[p] > 0) begin
        gap_left[p]--;
        return;
      end
      head_template[p] = pick_template(p);
      head_beat[p] = 0;
      in_head[p] = 1'b1;
      if (heads_left[p] > 0)
        heads_left[p]--;
      next_start[p] = clk_edges + interval[p];
      gap_left[p] = max_gap[p] > 0 ? random_below(max_gap[p] + 1) : 0;
      present_pool_beat(p);
    end else if (source[p] == SOURCE_STREAM && stream_position[p] < stream_end[p]) begin
      entry = stream_mem[stream_position[p]];
      if (!stream_gap_loaded[p]) begin
        gap_left[p] = int'(entry[31:24]);
        stream_gap_loaded[p] = 1'b1;
      end
      if (gap_left[p] > 0) begin
        gap_left[p]--;
        return;
      end
      pkt_valid[p] = 1'b1;
      pkt_sop[p] = entry[6];
      pkt_eop[p] = entry[5];
      pkt_count[p] = entry[12:7];
      pkt_data[p] = beat_mem[int'(entry[23:16]) * 8 + int'(entry[15:13])];
      beat_kind[p] = int'(entry[4:3]);
      beat_template[p] = int'(entry[23:16]);
      beat_source[p] = SOURCE_STREAM;
    end
  endfunction

  function automatic void beat_accepted(int p);
    beats_sent[p]++;
    if (pkt_sop[p] && beat_kind[p] != KIND_NONE) begin
      expect_push(p, '{kind: 2'(beat_kind[p]), template_index: 8'(beat_template[p]),
                       generation: 16'(generation_done)});
      heads_sent[p]++;
    end
    if (pkt_eop[p])
      eops_sent[p]++;
    if (beat_source[p] == SOURCE_POOL) begin
      head_beat[p]++;
      if (pkt_eop[p])
        in_head[p] = 1'b0;
    end else begin
      stream_position[p]++;
      stream_gap_loaded[p] = 1'b0;
    end
  endfunction

  function automatic void drive_beats(int p);
    if (beat_taken[p])
      beat_accepted(p);
    if (!pkt_valid[p] || beat_taken[p])
      next_beat(p);
    beat_taken[p] = pkt_valid[p] && pkt_ready[p];
  endfunction

  // inputs change and handshakes are judged at the falling edge, where
  // every registered output has settled
  always @(negedge clk) begin
    if (configured) begin
      core_reset_window();
      for (int p = 0; p < PORTS; p++) begin
        drive_results(p);
        drive_beats(p);
      end
    end
  end

  // outputs move only at their own clock edge
  for (genvar p = 0; p < PORTS; p++) begin : g_edge_check
    always @(pkt_ready[p] or res_valid[p])
      if (checks_on && $realtime != clk_edge_time)
        fail($sformatf("port %0d: pkt_ready or res_valid changed between clk edges", p));
  end

  always @(hreadyout or hresp)
    if (checks_on && $realtime != hclk_edge_time)
      fail("hreadyout or hresp changed between hclk edges");

  // AHB-Lite master

  int host_resets = 0;
  int ahb_starts = 0;
  int ahb_last_waits = 0;
  realtime ahb_end_time = 0.0;

  always @(negedge hresetn)
    host_resets++;

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output int resp, input logic [2:0] size = 3'd2);
    int resets_at_start;
    int waits;
    bit taken;
    rdata = 32'd0;
    resp = RESP_ABORT;
    waits = 0;
    @(negedge hclk);
    resets_at_start = host_resets;
    if (!hresetn)
      return;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    ahb_starts++;
    do begin
      taken = hreadyout;
      @(negedge hclk);
      if (host_resets != resets_at_start || !hresetn) begin
        ahb_idle_bus();
        return;
      end
    end while (!taken);
    ahb_idle_bus();
    hwdata = wdata;
    while (!hreadyout) begin
      waits++;
      if (waits > 5000) begin
        fail($sformatf("AHB transfer to %03h never ended", address));
        return;
      end
      @(negedge hclk);
      if (host_resets != resets_at_start || !hresetn)
        return;
    end
    resp = hresp ? RESP_ERROR : RESP_OKAY;
    rdata = hrdata;
    ahb_last_waits = waits;
    @(posedge hclk);
    ahb_end_time = $realtime;
  endtask

  // every transfer runs in this one process, so that Verilator builds the
  // transfer once instead of inlining it at each call
  bit ahb_request = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = 12'd0;
  logic [31:0] request_wdata = 32'd0;
  logic [31:0] request_rdata = 32'd0;
  logic [2:0] request_size = 3'd2;
  int request_resp = RESP_OKAY;

  initial forever begin
    wait (ahb_request);
    ahb_transfer(request_write, request_address, request_wdata, request_rdata, request_resp,
                 request_size);
    ahb_request = 1'b0;
  end

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output int resp, input logic [2:0] size = 3'd2);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    ahb_request = 1'b1;
    wait (!ahb_request);
    rdata = request_rdata;
    resp = request_resp;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input int want = RESP_OKAY);
    int resp;
    ahb(1'b0, address, 32'd0, data, resp);
    if (resp != want)
      fail($sformatf("read of %03h ended %s, expected %s", address, resp_name(resp),
                     resp_name(want)));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input int want = RESP_OKAY);
    logic [31:0] unused;
    int resp;
    ahb(1'b1, address, data, unused, resp);
    if (resp != want)
      fail($sformatf("write of %08h to %03h ended %s, expected %s", data, address,
                     resp_name(resp), resp_name(want)));
  endtask

  task automatic non_transfer(input logic select, input logic [1:0] trans);
    @(negedge hclk);
    hsel = select;
    htrans = trans;
    haddr = ADDR_STAGE;
    hwrite = 1'b1;
    repeat (3) @(negedge hclk);
    ahb_idle_bus();
    repeat (2) @(negedge hclk);
  endtask

  // ERROR takes two cycles, and an idle slave is ready
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;

  always @(negedge hclk) begin
    #0.05;
    if (!hresetn || !checks_on) begin
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
    end else begin
      if (ahb_error_first && !(hresp && hreadyout))
        fail("ERROR response not followed by hreadyout and hresp high");
      if (hresp && hreadyout && !ahb_error_first)
        fail("hresp high with hreadyout without the first ERROR cycle");
      if (!ahb_data_phase && (!hreadyout || hresp))
        fail("slave not ready, or hresp high, with no transfer in its data phase");
      ahb_error_first = hresp && !hreadyout;
      ahb_data_phase = (hsel && htrans[1] && hready) || (ahb_data_phase && !hreadyout);
    end
  end

  // registers

  task automatic read_status(output logic [31:0] status);
    read_reg(ADDR_STATUS, status);
    if (ahb_last_waits != 0)
      fail($sformatf("STATUS read took %0d wait states", ahb_last_waits));
  endtask

  task automatic wait_core_up();
    logic [31:0] status;
    for (int poll = 0; poll < 600; poll++) begin
      read_status(status);
      if (status[1:0] == 2'b11) begin
        admission_version = status[4];
        if (generation_graph[generation_issued] == 0) begin
          generation_version[generation_issued] = status[4];
          generation_version_known[generation_issued] = 1'b1;
        end
        if (status[3])
          fail("STATUS shows a graph committed after a core reset");
        return;
      end
    end
    fail("STATUS never showed the core up and the free list built");
  endtask

  task automatic wait_patch_idle();
    logic [31:0] value;
    int poll;
    for (poll = 0; poll < 4000; poll++) begin
      read_reg(ADDR_PATCH, value);
      if (value[2:0] == 3'd0)
        break;
    end
    if (poll == 4000)
      fail("patch never finished");
    for (poll = 0; poll < 40; poll++) begin
      read_status(value);
      if (!value[2])
        break;
    end
    if (poll == 40)
      fail("STATUS still shows the patch busy after PATCH shows it idle");
  endtask

  task automatic stage_row(input int index, input logic [127:0] row);
    for (int word = 0; word < 4; word++)
      write_reg(ADDR_STAGE + 12'(16 * index + 4 * word), row[32 * word +: 32]);
  endtask

  task automatic read_refcount(input int row, output logic [31:0] value);
    read_reg(ADDR_REFCOUNT + 12'(4 * row), value);
  endtask

  task automatic find_free_row(output int row);
    logic [31:0] value;
    for (row = 255; row >= 0; row--) begin
      read_refcount(row, value);
      if (!value[18])
        return;
    end
    fail("no free row found");
    row = 255;
  endtask

  task automatic check_refs(input int step);
    logic [175:0] refs;
    logic [31:0] value;
    refs = refs_mem[run * STEPS + step];
    for (int row = 0; row < 16; row++) begin
      read_refcount(row, value);
      if ({value[18], value[9:0]} != refs[11 * row +: 11])
        fail($sformatf("step %0d: row %0d has count %0d live %0d, model has count %0d live %0d",
                       step, row, value[9:0], value[18], refs[11 * row +: 10],
                       refs[11 * row + 10]));
    end
  endtask

  task automatic check_empty_table();
    logic [31:0] value;
    int rows [4] = '{0, 1, 37, 255};
    read_reg(ADDR_PATCH, value);
    if (value[16:8] != 9'd256 || value[18])
      fail($sformatf("after the build PATCH shows %0d free rows, graph committed %0d",
                     value[16:8], value[18]));
    foreach (rows[i]) begin
      read_refcount(rows[i], value);
      if (value[9:0] != 0 || value[18])
        fail($sformatf("after the build row %0d has count %0d live %0d", rows[i],
                       value[9:0], value[18]));
      if (rows[i] < 255 && value[17:10] != 8'(rows[i] + 1))
        fail($sformatf("after the build row %0d links to %0d", rows[i], value[17:10]));
    end
  endtask

  // traffic control

  task automatic start_pool(input int p, input int pool, input int mode, input int spacing,
                            input int gaps, input int heads = -1);
    pool_id[p] = pool;
    pick_mode[p] = mode;
    interval[p] = spacing;
    max_gap[p] = gaps;
    next_start[p] = clk_edges;
    gap_left[p] = 0;
    heads_left[p] = heads;
    source[p] = SOURCE_POOL;
  endtask

  task automatic start_all(input int pool, input int mode, input int spacing, input int gaps);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, pool, mode, spacing, gaps);
  endtask

  task automatic play_section(input int section);
    logic [31:0] index;
    for (int p = 0; p < PORTS; p++) begin
      index = stream_index_mem[section * PORTS + p];
      stream_position[p] = int'(index[15:0]);
      stream_end[p] = int'(index[15:0]) + int'(index[31:16]);
      stream_gap_loaded[p] = 1'b0;
      source[p] = SOURCE_STREAM;
    end
  endtask

  task automatic stop_port(input int p);
    if (source[p] == SOURCE_POOL)
      heads_left[p] = 0;
  endtask

  task automatic stop_all();
    for (int p = 0; p < PORTS; p++)
      stop_port(p);
  endtask

  task automatic set_ready(input int p, input int mode, input int percent = 100,
                           input int low = 0, input int high = 1);
    ready_mode[p] = mode;
    ready_percent[p] = percent;
    stall_low[p] = low;
    stall_high[p] = high;
    stall_count[p] = 0;
  endtask

  task automatic set_ready_all(input int mode, input int percent = 100);
    for (int p = 0; p < PORTS; p++)
      set_ready(p, mode, percent);
  endtask

  function automatic bit port_quiet(int p);
    bit source_done;
    source_done = source[p] == SOURCE_IDLE || (source[p] == SOURCE_POOL && heads_left[p] == 0) ||
                  (source[p] == SOURCE_STREAM && stream_position[p] >= stream_end[p]);
    return source_done && !in_head[p] && !pkt_valid[p] && outstanding(p) == 0;
  endfunction

  task automatic wait_port_quiet(input int p, input int limit);
    int waited;
    for (waited = 0; waited < limit && !port_quiet(p); waited++)
      @(negedge clk);
    if (!port_quiet(p))
      fail($sformatf("port %0d: %0d results missing after %0d cycles", p, outstanding(p),
                     limit));
  endtask

  task automatic drain(input int limit = 20000);
    stop_all();
    for (int p = 0; p < PORTS; p++)
      wait_port_quiet(p, limit);
    for (int p = 0; p < PORTS; p++)
      if (source[p] != SOURCE_POOL || heads_left[p] == 0)
        source[p] = SOURCE_IDLE;
  endtask

  // resets

  task automatic clear_of_clk_edge();
    while ($realtime - clk_edge_time < 0.02 || clk_edge_time + period_ns - $realtime < 0.02)
      #0.025;
  endtask

  task automatic set_core_reset(input logic level);
    clear_of_clk_edge();
    rst_n = level;
    if (!level) begin
      core_fall_edges = clk_edges;
      core_killed = 1'b0;
    end else
      core_rise_edges = clk_edges;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
  endtask

  // the host reset ends on the second hclk edge that samples hresetn high,
  // and the slave takes transfers from the next edge on
  task automatic wait_host_release();
    wait_hclk(2);
  endtask

  task automatic host_reset_pulse(input real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    wait_host_release();
  endtask

  task automatic check_local_registers();
    logic [31:0] value;
    read_reg(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID read %08h in the first cycle after reset", value));
    if (ahb_last_waits != 0)
      fail($sformatf("ID read in the first cycle after reset took %0d wait states",
                     ahb_last_waits));
    read_status(value);
  endtask

  // patch steps

  int previous_free = -1;
  bit counts_trusted = 1'b1;
  logic [31:0] busy_word = 32'd0;

  // collision sweep state
  int collide_before = 0;
  int collide_after = 0;
  int collide_low = -1;
  int collide_high = -1;
  int collide_trial = 0;
  bit collide_assist = 1'b0;

  task automatic collide_offset(output int offset, output real stretch);
    stretch = 0.0;
    if (collide_trial == 0)
      offset = 0;
    else if (collide_high < 0)
      offset = collide_low < 1 ? 4 : 2 * collide_low + 2;
    else if (collide_high - collide_low > 1)
      offset = (collide_low + collide_high) / 2;
    else begin
      offset = collide_trial % 2 ? collide_high : collide_low;
      stretch = 0.23 * (collide_trial % 11);
    end
    if (offset < 0)
      offset = 0;
    collide_trial++;
  endtask

  // twelve-header walks of the old version keep the drain waiting, and
  // loop on the row that the patch releases
  task automatic hold_long_walk(input int first = 1, input int second = -1);
    bit keep [PORTS];
    bit busy;
    for (int p = 0; p < PORTS; p++) begin
      keep[p] = source[p] == SOURCE_POOL && heads_left[p] != 0;
      if (p == first || p == second)
        stop_port(p);
    end
    for (int waited = 0; waited < 2000 && (in_head[first] || (second >= 0 && in_head[second]));
         waited++)
      @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      if (p == first || p == second) begin
        start_pool(p, POOL_ORDER, PICK_ORDER, 0, 0, 1);
        pick_count[p] = 0;
      end
    busy = 1'b1;
    for (int waited = 0; waited < 2000 && busy; waited++) begin
      @(negedge clk);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (p == first || p == second)
          busy |= heads_left[p] != 0 || in_head[p];
    end
    for (int p = 0; p < PORTS; p++)
      if ((p == first || p == second) && keep[p])
        start_pool(p, POOL_MIXED, PICK_RANDOM, 0, 2);
  endtask

  task automatic run_step(input int step);
    logic [43:0] word;
    logic [31:0] info;
    logic [31:0] prior;
    logic [31:0] value;
    logic [127:0] row;
    int patch, code, free, graph, mode, first, writes, count, fixup;
    bit refs_check;
    int free_row;
    int target;
    int offset;
    real stretch;
    int marks;
    int result_code;

    word = script_mem[run * STEPS + step];
    if (!word[40]) begin
      fail($sformatf("script has no step %0d", step));
      return;
    end
    patch = int'(word[39:32]);
    code = int'(word[30:28]);
    free = int'(word[24:16]);
    graph = int'(word[15:8]);
    mode = int'(word[6:0]);
    refs_check = word[7];
    info = patch_mem[patch];
    first = int'(info[11:0]);
    writes = int'(info[18:12]);
    count = int'(info[26:20]);
    fixup = int'(info[29:28]);
    result_code = code;

    read_reg(ADDR_PATCH, prior);
    target = int'(prior[27:20]);

    // stage
    for (int i = 0; i < writes; i++) begin
      row = row_mem[first + i];
      if (i == 0 && fixup == FIX_ROOT) begin
        row[87:80] = prior[27:20];
        row[117] = 1'b1;
        row[120] = 1'b0;
      end
      if (i == 0 && fixup == FIX_FREE_ROW) begin
        find_free_row(free_row);
        row[39:32] = 8'(free_row);
        row[115] = 1'b1;
        row[118] = 1'b0;
      end
      if (i == 0)
        busy_word = row[31:0];
      stage_row(i, row);
    end

    // line up the commit
    case (mode)
      MODE_OFFSET: begin
        marks = eops_sent[0];
        for (int waited = 0; waited < 2000 && eops_sent[0] == marks; waited++)
          @(negedge clk);
        #(0.29 * (step % 9));
        wait_hclk(step % 4);
      end
      MODE_BUSY:
        hold_long_walk();
      MODE_LOOP:
        hold_long_walk(1, 4);
      MODE_IDLE_PORT: begin
        stop_port(3);
        wait_port_quiet(3, 5000);
        wait_cycles(64);
      end
      MODE_IDLE_PORT0: begin
        stop_port(0);
        wait_port_quiet(0, 5000);
        wait_cycles(64);
      end
      MODE_COLLIDE, MODE_REFADD: begin
        if (mode == MODE_REFADD)
          counts_trusted = 1'b0;
        if (collide_assist)
          hold_long_walk();
        collide_offset(offset, stretch);
      end
      default: ;
    endcase

    // commit
    if (code == 0) begin
      if (generation_issued + 1 >= GENERATIONS)
        fail("generation table full");
      generation_issued++;
      generation_graph[generation_issued] = graph;
      generation_version[generation_issued] = !admission_version;
      generation_version_known[generation_issued] = 1'b1;
    end
    write_reg(ADDR_COMMIT, 32'(count));

    case (mode)
      MODE_BUSY: begin
        int resp;
        logic [31:0] unused;
        ahb(1'b1, ADDR_STAGE, ~busy_word, unused, resp);
        read_reg(ADDR_PATCH, value);
        if (resp != RESP_ERROR && value[2:0] != 3'd0)
          fail($sformatf("STAGE write during a patch ended %s", resp_name(resp)));
        if (resp == RESP_OKAY) begin
          $display("NOTE the patch had finished before the STAGE write; busy check not made");
          write_reg(ADDR_STAGE, busy_word);
        end
        ahb(1'b1, ADDR_COMMIT, 32'd0, unused, resp);
        read_reg(ADDR_PATCH, value);
        if (resp != RESP_ERROR && value[2:0] != 3'd0)
          fail($sformatf("COMMIT write during a patch ended %s", resp_name(resp)));
        if (resp == RESP_OKAY) begin
          // an idle unit took N = 0 as a commit of its own and refused it
          $display("NOTE the patch had finished before the COMMIT write; busy check not made");
          wait_patch_idle();
          result_code = 4;
        end
        read_status(value);
        if (resp == RESP_ERROR && !value[2])
          $display("NOTE STATUS did not yet show the patch busy after an ERROR for it");
      end
      MODE_IDLE_PORT: begin
        // the second time, wait for the flip to show before waking the port
        if (step % 2 == 1)
          for (int poll = 0; poll < 200; poll++) begin
            read_reg(ADDR_PATCH, value);
            if (value[17] != admission_version)
              break;
          end
        start_pool(3, POOL_MIXED, PICK_RANDOM, 0, 0);
      end
      MODE_COLLIDE, MODE_REFADD: begin
        hclk_stretch_ns = stretch;
        wait_hclk(offset);
        if (mode == MODE_COLLIDE)
          write_reg(ADDR_REFCOUNT + 12'(4 * target), 32'd1);
        else
          write_reg(ADDR_REFADD + 12'(4 * target), 32'd2);
      end
      default: ;
    endcase

    wait_patch_idle();
    if (code == 0) begin
      generation_done = generation_issued;
      admission_version = !admission_version;
      graph_loaded = 1'b1;
    end

    // results of the commit
    read_reg(ADDR_COMMIT, value);
    if (value[2:0] != 3'(result_code))
      fail($sformatf("step %0d: COMMIT reads result %0d, model has %0d", step, value[2:0],
                     result_code));
    read_reg(ADDR_PATCH, value);
    if (value[6:4] != 3'(result_code))
      fail($sformatf("step %0d: PATCH shows result %0d, model has %0d", step, value[6:4],
                     result_code));
    if (counts_trusted && value[16:8] != 9'(free))
      fail($sformatf("step %0d: %0d free rows, model has %0d", step, value[16:8], free));
    if (value[17] != admission_version)
      fail($sformatf("step %0d: PATCH shows admission version %0d, expected %0d", step,
                     value[17], admission_version));
    if (value[18] != graph_loaded)
      fail($sformatf("step %0d: PATCH shows graph committed %0d", step, value[18]));
    if (code != 0 && value[27:20] != prior[27:20])
      fail($sformatf("step %0d: refused commit moved the root from %0d to %0d", step,
                     prior[27:20], value[27:20]));
    if (code != 0 && value[16:8] != prior[16:8])
      fail($sformatf("step %0d: refused commit changed the free count from %0d to %0d", step,
                     prior[16:8], value[16:8]));
    if (code == 0 && first_commit && value[27:20] != 8'd0)
      fail($sformatf("step %0d: first graph after reset has its root at row %0d, not 0", step,
                     value[27:20]));
    if (code == 0)
      first_commit = 1'b0;
    if (mode == MODE_LOOP && counts_trusted && previous_free >= 0 &&
        int'(value[16:8]) != previous_free)
      fail($sformatf("step %0d: self-loop patch left %0d free rows, %0d before", step,
                     value[16:8], previous_free));
    previous_free = int'(value[16:8]);
    for (int poll = 0; poll < 8; poll++) begin
      read_status(value);
      if (value[5:2] == {result_code != 0, admission_version, graph_loaded, 1'b0})
        break;
      if (poll == 7)
        fail($sformatf("step %0d: STATUS %02h, expected refused %0d version %0d committed %0d",
                       step, value[5:0], result_code != 0, admission_version, graph_loaded));
    end

    // afterwards
    case (mode)
      MODE_BUSY: begin
        read_reg(ADDR_STAGE, value);
        if (value != busy_word)
          fail($sformatf("STAGE word written during the patch changed from %08h to %08h",
                         busy_word, value));
      end
      MODE_IDLE_PORT0:
        start_pool(0, POOL_MIXED, PICK_RANDOM, 0, 2);
      MODE_COLLIDE: begin
        read_refcount(target, value);
        if (value[18])
          fail($sformatf("step %0d: old root %0d still live after a host write met its release",
                         step, target));
        else if (value[9:0] == 10'd0) begin
          collide_before++;
          if (offset > collide_low)
            collide_low = offset;
        end else if (value[9:0] == 10'd1) begin
          collide_after++;
          if (collide_high < 0 || offset < collide_high)
            collide_high = offset;
          write_reg(ADDR_REFCOUNT + 12'(4 * target), 32'd0);
          if (collide_trial == 1 && !collide_assist) begin
            collide_assist = 1'b1;
            collide_trial = 0;
            collide_high = -1;
            $display("NOTE the release ran before the earliest host write; holding a long walk in flight from now on");
          end
        end else
          fail($sformatf("step %0d: old root %0d ends with count %0d after a host write of 1",
                         step, target, value[9:0]));
        if (collide_high >= 0 && collide_low >= collide_high)
          collide_low = collide_high - 1;
      end
      MODE_REFADD: begin
        read_refcount(target, value);
        if (value[9:0] != 10'd2)
          fail($sformatf("step %0d: old root %0d ends with count %0d live %0d after adding 2",
                         step, target, value[9:0], value[18]));
        if (value[18]) begin
          // the add landed first, so the row stays live and the model's
          // counts no longer apply
          counts_trusted = 1'b0;
          $display("NOTE step %0d: REFADD landed before the release; row %0d stays live", step,
                   target);
        end else
          write_reg(ADDR_REFCOUNT + 12'(4 * target), 32'd0);
      end
      default: ;
    endcase

    if (refs_check && counts_trusted)
      check_refs(step);
  endtask

  // the same for patch steps
  bit step_request = 1'b0;
  int step_number = 0;

  initial forever begin
    wait (step_request);
    run_step(step_number);
    step_request = 1'b0;
  end

  task automatic do_step(input int step);
    step_number = step;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic run_steps(input int first, input int last = STEPS - 1);
    for (int step = first; step <= last; step++) begin
      if (!script_mem[run * STEPS + step][40])
        return;
      do_step(step);
    end
  endtask

  // runs

  task automatic run_workload();
    do_step(0);
    set_ready_all(READY_ALWAYS);
    start_all(POOL_WORKLOAD, PICK_CYCLE, 6, 0);
    @(negedge clk);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    wait_cycles(2400);
    drain();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
  endtask

  task automatic run_saturate();
    longint first_count;
    realtime window_start;
    real mpps;
    do_step(0);
    set_ready_all(READY_ALWAYS);
    start_all(POOL_WORKLOAD, PICK_CYCLE, 0, 0);
    wait_cycles(500);
    first_count = results_total;
    window_start = $realtime;
    wait_cycles(3000);
    mpps = real'(results_total - first_count) * 1000.0 / ($realtime - window_start);
    $display("FIGURE mpps %0.1f", mpps);
    $display("NOTE %0d results in %0d cycles of %0.3f ns", results_total - first_count, 3000,
             period_ns);
    drain();
  endtask

  task automatic run_idle();
    longint seen;
    do_step(0);
    wait_cycles(50);
    seen = results_total;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    idle_window = 1'b1;
    wait_cycles(2000);
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (results_total != seen)
      fail("a result appeared with no traffic");

    // single heads, so that every result entry is seen at rest once
    for (int head = 0; head < RESULT_ENTRIES - 1; head++) begin
      for (int p = 0; p < PORTS; p++)
        start_pool(p, POOL_WORKLOAD, PICK_CYCLE, 0, 0, 1);
      for (int p = 0; p < PORTS; p++)
        wait_port_quiet(p, 2000);
      wait_cycles(8);
    end
  endtask

  task automatic run_patch();
    do_step(0);
    set_ready_all(READY_RANDOM, 85);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, POOL_MIXED, PICK_RANDOM, 0, 2);
    wait_cycles(200);
    run_steps(1);
    wait_cycles(300);
    set_ready_all(READY_ALWAYS);
    drain();
    if (version_errors != 0)
      fail($sformatf("%0d results with status VERSION", version_errors));
  endtask

  task automatic run_first_graph();
    do_step(0);
    set_ready_all(READY_RANDOM, 70);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, p % 2 ? POOL_MIXED : POOL_WORKLOAD, PICK_RANDOM, 0, 2);
    wait_cycles(1500);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  task automatic ahb_protocol_checks();
    logic [31:0] value;
    int resp;
    logic [11:0] refused [9] = '{12'h002, 12'h401, 12'h803, 12'h008, 12'h00C, 12'h018, 12'h020,
                                 12'h100, 12'h3FC};
    ahb(1'b0, ADDR_ID, 32'd0, value, resp, 3'd0);
    if (resp != RESP_ERROR)
      fail("byte read of ID was not refused");
    ahb(1'b0, ADDR_STATUS, 32'd0, value, resp, 3'd1);
    if (resp != RESP_ERROR)
      fail("halfword read of STATUS was not refused");
    ahb(1'b1, ADDR_STAGE, 32'd0, value, resp, 3'd0);
    if (resp != RESP_ERROR)
      fail("byte write to STAGE was not refused");
    write_reg(ADDR_ID, 32'hFFFF_FFFF, RESP_ERROR);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
    foreach (refused[i])
      read_reg(refused[i], value, RESP_ERROR);
    non_transfer(1'b1, 2'b01);
    non_transfer(1'b1, 2'b00);
    non_transfer(1'b0, 2'b10);
    write_reg(ADDR_STAGE + 12'h3F0, 32'hC0DE_0001);
    write_reg(ADDR_STAGE + 12'h3F4, 32'hC0DE_0002);
    read_reg(ADDR_STAGE + 12'h3F0, value);
    if (value != 32'hC0DE_0001)
      fail($sformatf("STAGE word read back %08h", value));
    write_reg(ADDR_STAGE + 12'h3F0, 32'hC0DE_0003);
    read_reg(ADDR_STAGE + 12'h3F0, value);
    if (value != 32'hC0DE_0003)
      fail($sformatf("STAGE word read back %08h after a second write", value));
    read_reg(ADDR_STAGE + 12'h3F4, value);
    if (value != 32'hC0DE_0002)
      fail($sformatf("neighbouring STAGE word read back %08h", value));
  endtask

  task automatic run_limits();
    logic [31:0] value;
    ahb_protocol_checks();
    set_ready_all(READY_RANDOM, 80);
    play_section(SEC_NO_GRAPH);
    drain();
    do_step(0);
    play_section(SEC_LIMITS);
    drain();
    // split keys with random gaps, so that beat writes land in their second rounds
    start_all(POOL_SPLIT, PICK_RANDOM, 0, 6);
    wait_cycles(2500);
    drain();
    play_section(SEC_MALFORMED);
    drain();
    run_steps(1);
    read_reg(ADDR_PATCH, value);
    if (value[16:8] != 9'd0)
      fail($sformatf("free list should be empty, PATCH shows %0d free rows", value[16:8]));
    play_section(SEC_FULL);
    drain();
  endtask

  task automatic run_order();
    do_step(0);
    for (int p = 0; p < PORTS; p++) begin
      start_pool(p, POOL_ORDER, PICK_ORDER, 0, 0);
      if (p % 2 == 0)
        set_ready(p, READY_STALL, 100, 300 + 100 * p, 40);
      else
        set_ready(p, READY_RANDOM, 25);
    end
    wait_cycles(4000);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  // host access right after a core reset: the first one is refused, and a
  // count write answered OKAY during the build must survive it
  task automatic core_reset_accesses();
    logic [31:0] status;
    logic [31:0] value;
    int resp;
    int answered [24];
    int writes;
    writes = 0;
    ahb(1'b1, ADDR_STAGE + 12'h3E0, 32'h1111_2222, value, resp);
    if (resp != RESP_ERROR)
      fail("STAGE write in the first cycle after rst_n was not refused");
    ahb(1'b0, ADDR_PATCH, 32'd0, value, resp);
    if (resp != RESP_ERROR)
      fail("PATCH read right after rst_n was not refused");
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_status(status);
      if (status[1:0] == 2'b11)
        break;
      if (writes < 24) begin
        ahb(1'b1, ADDR_REFCOUNT + 12'(4 * (100 + writes)), 32'(200 + writes), value,
                     resp);
        answered[writes] = resp;
        writes++;
      end
    end
    wait_core_up();
    check_empty_table();
    for (int i = 0; i < writes; i++) begin
      read_refcount(100 + i, value);
      if (answered[i] == RESP_OKAY && value[9:0] != 10'(200 + i))
        fail($sformatf("count write answered OKAY during the build was lost: row %0d reads %0d",
                       100 + i, value[9:0]));
      if (answered[i] != RESP_OKAY && value[9:0] != 10'd0)
        fail($sformatf("count write refused during the build still changed row %0d to %0d",
                       100 + i, value[9:0]));
      if (value[9:0] != 10'd0)
        write_reg(ADDR_REFCOUNT + 12'(4 * (100 + i)), 32'd0);
    end
  endtask

  // words 0..15 of staged rows 60..63 hold known values for the sweeps
  logic [31:0] known [16] = '{default: 32'd0};

  task automatic seed_known_words();
    for (int i = 0; i < 16; i++) begin
      known[i] = 32'h6000_0000 | 32'(run << 16) | 32'(i);
      write_reg(ADDR_STAGE + 12'(960 + 4 * i), known[i]);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int resp;
    realtime fall;
    int starts;
    int late;
    int okay;
    do_step(0);
    set_ready_all(READY_RANDOM, 80);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, POOL_MIXED, PICK_RANDOM, 0, 2);

    // at random times in traffic
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(150 + random_below(400));
      #(random_below(1111) / 1000.0);
      core_reset_pulse(20.0);
      core_reset_accesses();
    end

    // over every hclk cycle of a transfer that needs the core
    seed_known_words();
    late = 0;
    okay = 0;
    for (int k = 0; k < 12; k++) begin
      int word;
      word = k % 16;
      starts = ahb_starts;
      fork
        begin
          if (k % 2 == 0)
            ahb(1'b1, ADDR_STAGE + 12'(960 + 4 * word), 32'h7000_0000 | 32'(k),
                         value, resp);
          else
            ahb(1'b0, ADDR_STAGE + 12'(960 + 4 * word), 32'd0, value, resp);
        end
        begin
          wait (ahb_starts != starts);
          wait_hclk(k);
          #(0.3 + 0.17 * (k % 5));
          fall = $realtime;
          core_reset_pulse(20.0);
        end
      join
      if (resp == RESP_ABORT)
        fail($sformatf("sweep %0d: transfer got no response", k));
      if (resp == RESP_OKAY)
        okay++;
      if (resp == RESP_OKAY && ahb_end_time > fall + LATE_OKAY_NS) begin
        late++;
        fail($sformatf("sweep %0d: transfer waiting for the core when rst_n fell ended OKAY %0.2f ns later",
                       k, ahb_end_time - fall));
      end
      if (resp == RESP_OKAY && k % 2 == 1 && value != known[word])
        fail($sformatf("sweep %0d: read ended OKAY with %08h, the word holds %08h", k, value,
                       known[word]));
      wait_core_up();
      read_reg(ADDR_STAGE + 12'(960 + 4 * word), value);
      if (k % 2 == 0) begin
        if (resp == RESP_OKAY && value != (32'h7000_0000 | 32'(k)))
          fail($sformatf("sweep %0d: write ended OKAY but the word reads %08h", k, value));
        known[word] = value;
      end
    end

    $display("NOTE rst_n sweep: %0d of 12 transfers ended OKAY with their access done, the rest ERROR",
             okay);
    do_step(0);
    wait_cycles(1500);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  task automatic run_reset_host();
    logic [31:0] value;
    int resp;
    int starts;
    do_step(0);
    set_ready_all(READY_RANDOM, 80);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, POOL_MIXED, PICK_RANDOM, 0, 2);
    seed_known_words();
    for (int k = 0; k < 12; k++) begin
      int word;
      int other;
      logic [31:0] fresh;
      word = k % 16;
      other = (k + 7) % 16;
      starts = ahb_starts;
      fork
        begin
          if (k % 2 == 0)
            ahb(1'b1, ADDR_STAGE + 12'(960 + 4 * word), 32'h5EED_0000 | 32'(k),
                         value, resp);
          else
            ahb(1'b0, ADDR_STAGE + 12'(960 + 4 * word), 32'd0, value, resp);
        end
        begin
          wait (ahb_starts != starts);
          wait_hclk(k);
          #(0.4 + 0.13 * (k % 7));
          host_reset_pulse(20.0);
        end
      join
      if (resp == RESP_OKAY && k % 2 == 1 && value != known[word])
        fail($sformatf("sweep %0d: read ended OKAY with %08h, the word holds %08h", k, value,
                       known[word]));
      // the first transfer after the reset is local, a core write or a core
      // read, and each later transfer answers for itself
      fresh = 32'hF00D_0000 | 32'(k << 8) | 32'(other);
      if (k % 3 == 0)
        check_local_registers();
      if (k % 3 == 2) begin
        read_reg(ADDR_STAGE + 12'(960 + 4 * other), value);
        if (value != known[other])
          fail($sformatf("sweep %0d: first read after hresetn returned %08h, expected %08h", k,
                         value, known[other]));
      end
      write_reg(ADDR_STAGE + 12'(960 + 4 * other), fresh);
      known[other] = fresh;
      if (k % 3 != 0)
        check_local_registers();
      read_reg(ADDR_STAGE + 12'(960 + 4 * other), value);
      if (value != fresh)
        fail($sformatf("sweep %0d: after hresetn a read returned %08h, expected %08h", k, value,
                       fresh));
      read_reg(ADDR_STAGE + 12'(960 + 4 * ((k + 3) % 16)), value);
      if (value != known[(k + 3) % 16] && (k + 3) % 16 != word)
        fail($sformatf("sweep %0d: after hresetn a read returned %08h, expected %08h", k, value,
                       known[(k + 3) % 16]));
      read_reg(ADDR_STAGE + 12'(960 + 4 * word), value);
      if (k % 2 == 0 && value != known[word] && value != (32'h5EED_0000 | 32'(k)))
        fail($sformatf("sweep %0d: interrupted write left %08h", k, value));
      known[word] = value;
      read_reg(ADDR_PATCH, value);
      if (value[16:8] != 9'd244 || !value[18])
        fail($sformatf("sweep %0d: PATCH reads %08h after hresetn", k, value));
    end
    wait_cycles(500);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  task automatic run_reset_both();
    // fall and rise times of rst_n and hresetn, ns from the start
    real core_fall [5] = '{0.0, 0.0, 9.0, 0.0, 6.0};
    real core_rise [5] = '{20.0, 20.0, 29.0, 26.0, 26.0};
    real host_fall [5] = '{0.0, 7.0, 0.0, 3.0, 0.0};
    real host_rise [5] = '{20.0, 27.0, 20.0, 23.0, 31.0};
    logic [31:0] value;
    int resp;
    do_step(0);
    set_ready_all(READY_RANDOM, 80);
    for (int p = 0; p < PORTS; p++)
      start_pool(p, POOL_MIXED, PICK_RANDOM, 0, 2);
    for (int order = 0; order < 5; order++) begin
      real jitter;
      wait_cycles(100 + random_below(300));
      jitter = random_below(2500) / 1000.0;
      #(jitter);
      fork
        if (order % 2 == 1)
          ahb(1'b0, ADDR_PATCH, 32'd0, value, resp);
        begin
          #(core_fall[order]);
          set_core_reset(1'b0);
          #(core_rise[order] - core_fall[order]);
          set_core_reset(1'b1);
        end
        begin
          #(host_fall[order]);
          hresetn = 1'b0;
          #(host_rise[order] - host_fall[order]);
          hresetn = 1'b1;
          wait_host_release();
        end
      join
      if (order % 2 == 1 && resp == RESP_OKAY)
        fail($sformatf("order %0d: PATCH read in flight through both resets ended OKAY", order));
      check_local_registers();
      wait_core_up();
      check_empty_table();
    end
    do_step(0);
    wait_cycles(1500);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  task automatic run_refcount();
    logic [31:0] value;
    logic [175:0] refs;
    int count;
    do_step(0);

    // a free row
    read_refcount(200, value);
    if (value[9:0] != 0 || value[18])
      fail($sformatf("free row 200 reads %08h", value));
    write_reg(ADDR_REFCOUNT + 12'(4 * 200), 32'hFFFF_FC07);
    read_refcount(200, value);
    if (value[9:0] != 10'd7 || value[18] || value[31:19] != 0)
      fail($sformatf("row 200 reads %08h after a count write of 7", value));
    write_reg(ADDR_REFADD + 12'(4 * 200), 32'd3);
    read_reg(ADDR_REFADD + 12'(4 * 200), value);
    if (value[9:0] != 10'd10)
      fail($sformatf("row 200 reads count %0d after adding 3 to 7", value[9:0]));
    write_reg(ADDR_REFADD + 12'(4 * 200), 32'd1020);
    read_refcount(200, value);
    if (value[9:0] != 10'd6)
      fail($sformatf("row 200 reads count %0d after adding 1020 to 10", value[9:0]));
    write_reg(ADDR_REFCOUNT + 12'(4 * 200), 32'd0);
    read_refcount(200, value);
    if (value[9:0] != 10'd0)
      fail($sformatf("row 200 reads count %0d after a write of 0", value[9:0]));

    // a live row, brought back to its count
    refs = refs_mem[run * STEPS];
    count = int'(refs[11 * 5 +: 10]);
    write_reg(ADDR_REFADD + 12'(4 * 5), 32'd2);
    read_refcount(5, value);
    if (value[9:0] != 10'(count + 2) || !value[18])
      fail($sformatf("row 5 reads %08h after adding 2 to %0d", value, count));
    write_reg(ADDR_REFADD + 12'(4 * 5), 32'd1022);
    read_refcount(5, value);
    if (value[9:0] != 10'(count))
      fail($sformatf("row 5 reads count %0d after adding 1022, expected %0d", value[9:0], count));

    run_steps(1);
    $display("NOTE count write against a release: %0d landed before or with it, %0d after, boundary %0d..%0d hclk cycles after COMMIT",
             collide_before, collide_after, collide_low, collide_high);
    if (collide_assist)
      $display("NOTE the release was held back by a long walk in flight");
    if (collide_before == 0 || collide_after == 0)
      fail("the count writes never straddled the release");

    refcount_alloc_cases();
  endtask

  task automatic run_random();
    int step;
    longint ends;
    do_step(0);
    play_section(SEC_RANDOM);
    step = 1;
    ends = clk_edges + 30000;
    while (clk_edges < ends) begin
      bit busy;
      wait_cycles(100 + random_below(400));
      for (int p = 0; p < PORTS; p++)
        set_ready(p, READY_RANDOM, 20 + random_below(81));
      if (script_mem[run * STEPS + step][40] && random_below(2) == 1) begin
        do_step(step);
        step++;
      end
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        busy |= stream_position[p] < stream_end[p];
      if (!busy)
        break;
    end
    run_steps(step);
    set_ready_all(READY_ALWAYS);
    drain();
  endtask

  // counts written to free rows, part of the refcount run

  localparam int ALLOC_OFFSETS = 24;

  logic [127:0] staged_copy [64];
  bit staged_known [64] = '{default: 1'b0};
  int chain_patches = 0;

  function automatic logic [127:0] end_row(input logic [7:0] header_id);
    logic [127:0] row;
    row = '0;
    row[95:88] = header_id;
    row[103:96] = 8'd4;
    row[114] = 1'b1;
    return row;
  endfunction

  // a chain of size rows, each naming the next once; row 0 also names table
  // row keep_root unless that is negative
  function automatic logic [127:0] chain_row(input int index, input int size,
                                             input int keep_root);
    logic [127:0] row;
    row = end_row(8'(8'h40 + index));
    if (index < size - 1) begin
      row[114] = 1'b0;
      row[87:80] = 8'(index + 1);
      row[117] = 1'b1;
      row[120] = 1'b1;
    end
    if (index == 0 && keep_root >= 0) begin
      row[39:32] = 8'(keep_root);
      row[115] = 1'b1;
    end
    return row;
  endfunction

  // the staging buffer keeps its words through commits and core resets, so
  // only the words that differ are written
  task automatic stage_changed(input int index, input logic [127:0] row);
    for (int word = 0; word < 4; word++)
      if (!staged_known[index] || staged_copy[index][32 * word +: 32] != row[32 * word +: 32])
        write_reg(ADDR_STAGE + 12'(16 * index + 4 * word), row[32 * word +: 32]);
    staged_copy[index] = row;
    staged_known[index] = 1'b1;
  endtask

  task automatic commit_rows(input int count, input string label, output logic [31:0] patch);
    write_reg(ADDR_COMMIT, 32'(count));
    wait_patch_idle();
    read_reg(ADDR_PATCH, patch);
    if (patch[6:4] != 3'd0)
      fail($sformatf("%s: commit of %0d rows ended with result %0d", label, count, patch[6:4]));
  endtask

  task automatic expect_row(input int row, input bit live, input int count, input string label);
    logic [31:0] value;
    read_refcount(row, value);
    if (value[18] != live || value[9:0] != 10'(count))
      fail($sformatf("%s: row %0d reads count %0d live %0d, expected count %0d live %0d", label,
                     row, value[9:0], value[18], count, live));
  endtask

  task automatic expect_free(input logic [31:0] patch, input int free, input string label);
    if (patch[16:8] != 9'(free))
      fail($sformatf("%s: PATCH shows %0d free rows, expected %0d", label, patch[16:8], free));
  endtask

  // chains from the head of the free list until the row is live. each chain
  // also names the current root, so nothing is released and the list is
  // used up in link order. the release order is not specified, so a short
  // first chain is followed by chains of 64, and a row left as the last
  // free one is taken by a one-row patch that drops the rest.
  task automatic take_free_row(input int row, input string label);
    logic [31:0] value;
    logic [31:0] patch;
    int free;
    int size;
    int keep_root;
    read_refcount(row, value);
    for (int round = 0; round < 8 && !value[18]; round++) begin
      read_reg(ADDR_PATCH, patch);
      free = int'(patch[16:8]);
      if (free >= 2) begin
        size = round == 0 ? 4 : 64;
        if (size > free - 1)
          size = free - 1;
        keep_root = int'(patch[27:20]);
      end else begin
        size = 1;
        keep_root = -1;
      end
      for (int i = 0; i < size; i++)
        stage_changed(i, chain_row(i, size, keep_root));
      commit_rows(size, label, patch);
      chain_patches++;
      read_refcount(row, value);
    end
    if (!value[18])
      fail($sformatf("%s: row %0d still free after the chain patches", label, row));
    else if (value[9:0] != 10'd1)
      fail($sformatf("%s: row %0d taken from the free list with count 3 reads count %0d, expected 1",
                     label, row, value[9:0]));
  endtask

  task automatic alloc_after_free_write();
    logic [31:0] value;
    logic [31:0] patch;
    write_reg(ADDR_REFCOUNT, 32'd5);
    read_refcount(0, value);
    if (value[18] || value[9:0] != 10'd5 || value[17:10] != 8'd1)
      fail($sformatf("free row 0 reads %08h after a count write of 5", value));

    stage_changed(0, end_row(8'h11));
    commit_rows(1, "free row written 5", patch);
    if (patch[27:20] != 8'd0)
      fail($sformatf("free row written 5: root at row %0d, not at the free-list head 0",
                     patch[27:20]));
    read_refcount(0, value);
    if (!value[18] || value[9:0] != 10'd1)
      fail($sformatf("free row written 5: root row 0 reads count %0d live %0d, expected count 1 live 1",
                     value[9:0], value[18]));
    if (value[17:10] != 8'd1)
      fail($sformatf("free row written 5: root row 0 links to %0d after its allocation, not 1",
                     value[17:10]));

    stage_changed(0, end_row(8'h22));
    commit_rows(1, "free row written 5, replaced", patch);
    if (patch[27:20] != 8'd1)
      fail($sformatf("free row written 5, replaced: root at row %0d, not at row 1", patch[27:20]));
    expect_row(0, 1'b0, 0, "free row written 5, replaced");
    expect_free(patch, 255, "free row written 5, replaced");
  endtask

  // one trial per hclk offset of the count update after the COMMIT write.
  // the first graph's root names a leaf once and the second graph drops
  // both. an update that lands before the leaf's decrement leaves it live,
  // and one that lands after leaves it free with a count of 3, which the
  // next patch that takes it must clear.
  task automatic alloc_release_sweep(input bit add);
    logic [31:0] value;
    logic [31:0] patch;
    logic [127:0] root_row;
    string name;
    string label;
    int root;
    int row;
    int early;
    int late;
    int last_early;
    int first_late;
    name = add ? "REFADD" : "REFCOUNT";
    early = 0;
    late = 0;
    last_early = -1;
    first_late = -1;
    chain_patches = 0;
    root_row = end_row(8'h31);
    root_row[114] = 1'b0;
    root_row[87:80] = 8'd1;
    root_row[117] = 1'b1;
    root_row[120] = 1'b1;

    for (int offset = 0; offset < ALLOC_OFFSETS; offset++) begin
      label = $sformatf("%s of 3 at %0d hclk", name, offset);
      core_reset_pulse(20.0);
      wait_core_up();
      check_empty_table();

      // root and leaf
      stage_changed(0, root_row);
      stage_changed(1, end_row(8'h32));
      commit_rows(2, label, patch);
      root = int'(patch[27:20]);
      read_refcount(root, value);
      row = int'(value[17:10]);
      expect_row(root, 1'b1, 1, label);
      expect_row(row, 1'b1, 1, label);

      // replacement, update swept over the release
      stage_changed(0, end_row(8'h22));
      write_reg(ADDR_COMMIT, 32'd1);
      wait_hclk(offset);
      if (add)
        write_reg(ADDR_REFADD + 12'(4 * row), 32'd3);
      else
        write_reg(ADDR_REFCOUNT + 12'(4 * row), 32'd3);
      wait_patch_idle();
      read_reg(ADDR_PATCH, patch);
      if (patch[6:4] != 3'd0)
        fail($sformatf("%s: graph B ended with result %0d", label, patch[6:4]));
      expect_row(root, 1'b0, 0, label);

      read_refcount(row, value);
      if (value[18] && value[9:0] == (add ? 10'd3 : 10'd2)) begin
        early++;
        last_early = offset;
        expect_free(patch, 254, label);
      end else if (!value[18] && value[9:0] == 10'd3) begin
        late++;
        if (first_late < 0)
          first_late = offset;
        expect_free(patch, 255, label);
        take_free_row(row, label);
        stage_changed(0, end_row(8'h23));
        commit_rows(1, {label, ", replaced"}, patch);
        expect_row(row, 1'b0, 0, {label, ", replaced"});
        expect_free(patch, 255, {label, ", replaced"});
      end else
        fail($sformatf("%s: row %0d ends with count %0d live %0d", label, row, value[9:0],
                       value[18]));
    end

    $display("NOTE %s against the release: %0d trials before the decrement, %0d after, last before at %0d, first after at %0d hclk cycles",
             name, early, late, last_early, first_late);
    $display("NOTE %s: %0d chain patches took the %0d freed rows", name, chain_patches, late);
    if (early == 0 || late == 0)
      fail($sformatf("%s sweep never straddled the release", name));
  endtask

  // after a drain and a core reset, with no traffic, so the commits leave
  // the graph generations alone
  task automatic refcount_alloc_cases();
    drain();
    core_reset_pulse(20.0);
    wait_core_up();
    check_empty_table();
    alloc_after_free_write();
    alloc_release_sweep(1'b0);
    alloc_release_sweep(1'b1);
  endtask

  // top

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    foreach (run_names[i])
      if (run_names[i] == test_name)
        run = i;
    if (run < 0) begin
      $display("BENCH ERROR unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (period_ns < 0.2 || period_ns > 100.0) begin
      $display("BENCH ERROR period_ns %f out of range", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    hclk_offset_ns = 0.1 + 0.37 * run;
    while (hclk_offset_ns >= 2.5)
      hclk_offset_ns -= 2.5;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9) ^ 32'(run << 8);
    void'(random32());
    load_cases();
    $display("NOTE test %s, seed %0d, clk %0.3f ns, hclk 2.5 ns from %0.2f ns", test_name, seed,
             period_ns, hclk_offset_ns);
    configured = 1'b1;

    // both resets from the start, released apart
    #30.0;
    checks_on = 1'b1;
    #(10.0 + random_below(1000) / 1000.0);
    set_core_reset(1'b1);
    #(1.7 + random_below(2000) / 1000.0);
    hresetn = 1'b1;
    wait_host_release();
    check_local_registers();
    wait_core_up();
    check_empty_table();

    case (run)
      RUN_WORKLOAD: run_workload();
      RUN_SATURATE: run_saturate();
      RUN_IDLE: run_idle();
      RUN_PATCH: run_patch();
      RUN_FIRST_GRAPH: run_first_graph();
      RUN_LIMITS: run_limits();
      RUN_ORDER: run_order();
      RUN_RESET_CORE: run_reset_core();
      RUN_RESET_HOST: run_reset_host();
      RUN_RESET_BOTH: run_reset_both();
      RUN_REFCOUNT: run_refcount();
      default: run_random();
    endcase

    for (int p = 0; p < PORTS; p++)
      $display("NOTE port %0d: %0d heads, %0d beats, %0d results", p, heads_sent[p],
               beats_sent[p], results_seen[p]);
    $display("NOTE %0d results checked against the model, %0d generations, %0.1f ns simulated",
             results_checked, generation_issued, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    $display("BENCH ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
