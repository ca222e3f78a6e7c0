module prs_refcount (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_load,
  input  logic [2:0]  host_op,
  input  logic [7:0]  host_entry,
  input  logic [9:0]  host_value,
  output logic        host_done,
  output logic [18:0] host_result,
  input  logic        hardware_load,
  input  logic [2:0]  hardware_op,
  input  logic [7:0]  hardware_entry,
  output logic        hardware_waiting,
  output logic        lookup_valid,
  output logic        lookup_live,
  output logic        idle,
  output logic        build_last,
  output logic [7:0]  free_head,
  output logic [8:0]  free_count,
  output logic [7:0]  release_head,
  output logic        release_empty,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_ADD = 3'd2;
  localparam logic [2:0] OP_INCREMENT = 3'd3;
  localparam logic [2:0] OP_DECREMENT = 3'd4;
  localparam logic [2:0] OP_POP = 3'd5;
  localparam logic [2:0] OP_RELEASE = 3'd6;

  // entry word: [9:0] count, [17:10] link, [18] live, [19] queued for release
  localparam int COUNT_LOW = 0;
  localparam int LINK_LOW = 10;
  localparam int LIVE_BIT = 18;
  localparam int QUEUED_BIT = 19;

  logic        building;
  logic [7:0]  build_row;

  logic        host_pending;
  logic [2:0]  host_op_q;
  logic [7:0]  host_entry_q;
  logic [9:0]  host_value_q;
  logic        hardware_pending;
  logic [2:0]  hardware_op_q;
  logic [7:0]  hardware_entry_q;

  logic        port_busy;
  logic        list_operation;
  logic        issue_host;
  logic        issue_hardware;
  logic        issue;
  logic [2:0]  issue_op;
  logic [7:0]  issue_entry;
  logic [9:0]  issue_value;

  logic        compute_valid;
  logic        compute_host;
  logic [2:0]  compute_op;
  logic [7:0]  compute_entry;
  logic [9:0]  compute_value;

  logic        write_valid;
  logic        write_stores;
  logic        write_host;
  logic        write_lookup;
  logic [7:0]  write_entry;
  logic [19:0] write_word;

  logic        forward;
  logic [19:0] base;
  logic [9:0]  base_count;
  logic [7:0]  base_link;
  logic        base_live;
  logic        base_queued;
  logic [9:0]  decremented;
  logic        reaches_zero;
  logic [19:0] result;
  logic        unused_rdata;

  // free-list build after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b1;
      build_row <= '0;
    end else if (building) begin
      build_row <= build_row + 8'd1;
      if (build_row == 8'd255) begin
        building <= 1'b0;
      end
    end
  end

  assign build_last = building && (build_row == 8'd255);

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_op_q <= OP_READ;
      host_entry_q <= '0;
      host_value_q <= '0;
    end else if (host_load) begin
      host_pending <= 1'b1;
      host_op_q <= host_op;
      host_entry_q <= host_entry;
      host_value_q <= host_value;
    end else if (issue_host) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hardware_pending <= 1'b0;
      hardware_op_q <= OP_READ;
      hardware_entry_q <= '0;
    end else if (hardware_load) begin
      hardware_pending <= 1'b1;
      hardware_op_q <= hardware_op;
      hardware_entry_q <= hardware_entry;
    end else if (issue_hardware) begin
      hardware_pending <= 1'b0;
    end
  end

  assign hardware_waiting = hardware_pending;

  // issue, host first
  // Nothing issues while the write stage holds the port. A pop or release
  // takes its row from a list head, so it also waits until no operation in
  // the compute stage can still move a head.
  assign port_busy = write_valid && write_stores;
  assign list_operation = (hardware_op_q == OP_POP) || (hardware_op_q == OP_RELEASE);
  assign issue_host = host_pending && !port_busy && !building;
  assign issue_hardware = hardware_pending && !host_pending && !port_busy && !building
                       && !(list_operation && compute_valid);
  assign issue = issue_host || issue_hardware;

  always_comb begin
    issue_op = hardware_op_q;
    issue_entry = hardware_entry_q;
    issue_value = '0;
    if (issue_host) begin
      issue_op = host_op_q;
      issue_entry = host_entry_q;
      issue_value = host_value_q;
    end else if (hardware_op_q == OP_POP) begin
      issue_entry = free_head;
    end else if (hardware_op_q == OP_RELEASE) begin
      issue_entry = release_head;
    end
  end

  // memory port
  assign sram_ce = building || port_busy || issue;
  assign sram_we = building || port_busy;

  always_comb begin
    sram_addr = issue_entry;
    sram_wdata = {12'd0, write_word};
    if (building) begin
      sram_addr = build_row;
      sram_wdata = '0;
      sram_wdata[LINK_LOW +: 8] = build_row + 8'd1;
    end else if (port_busy) begin
      sram_addr = write_entry;
    end
  end

  // compute stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
      compute_host <= 1'b0;
      compute_op <= OP_READ;
      compute_entry <= '0;
      compute_value <= '0;
    end else begin
      compute_valid <= issue;
      if (issue) begin
        compute_host <= issue_host;
        compute_op <= issue_op;
        compute_entry <= issue_entry;
        compute_value <= issue_value;
      end
    end
  end

  // the entry in the write stage has not reached the memory yet
  assign unused_rdata = ^sram_rdata[31:20];
  assign forward = write_valid && write_stores && (write_entry == compute_entry);
  assign base = forward ? write_word : sram_rdata[19:0];
  assign base_count = base[COUNT_LOW +: 10];
  assign base_link = base[LINK_LOW +: 8];
  assign base_live = base[LIVE_BIT];
  assign base_queued = base[QUEUED_BIT];
  assign decremented = base_count - 10'd1;
  assign reaches_zero = (decremented == 10'd0) && base_live && !base_queued;

  // A decrement that frees a live row links it onto the release list through
  // its own link field, which a live row does not use. The last row of the
  // list links to itself, which marks the list's end.
  always_comb begin
    result = base;
    case (compute_op)
      OP_WRITE: begin
        result[COUNT_LOW +: 10] = compute_value;
      end
      OP_ADD: begin
        result[COUNT_LOW +: 10] = base_count + compute_value;
      end
      OP_INCREMENT: begin
        result[COUNT_LOW +: 10] = base_count + 10'd1;
      end
      OP_DECREMENT: begin
        result[COUNT_LOW +: 10] = decremented;
        if (reaches_zero) begin
          result[LINK_LOW +: 8] = release_empty ? compute_entry : release_head;
          result[QUEUED_BIT] = 1'b1;
        end
      end
      // a row taken from the free list starts with a count of 0, whatever
      // the host wrote to it while it was free; its link stays
      OP_POP: begin
        result[COUNT_LOW +: 10] = '0;
        result[LIVE_BIT] = 1'b1;
      end
      OP_RELEASE: begin
        result[LINK_LOW +: 8] = free_head;
        result[LIVE_BIT] = 1'b0;
        result[QUEUED_BIT] = 1'b0;
      end
      default: begin
        result = base;
      end
    endcase
  end

  // list heads and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      free_count <= 9'd256;
      release_head <= '0;
      release_empty <= 1'b1;
    end else if (compute_valid) begin
      if (compute_op == OP_POP) begin
        free_head <= base_link;
        free_count <= free_count - 9'd1;
      end
      if (compute_op == OP_RELEASE) begin
        free_head <= compute_entry;
        free_count <= free_count + 9'd1;
        release_head <= base_link;
        release_empty <= (base_link == compute_entry);
      end
      if ((compute_op == OP_DECREMENT) && reaches_zero) begin
        release_head <= compute_entry;
        release_empty <= 1'b0;
      end
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_stores <= 1'b0;
      write_host <= 1'b0;
      write_lookup <= 1'b0;
      write_entry <= '0;
      write_word <= '0;
    end else begin
      write_valid <= compute_valid;
      if (compute_valid) begin
        write_stores <= (compute_op != OP_READ);
        write_host <= compute_host;
        write_lookup <= !compute_host && (compute_op == OP_READ);
        write_entry <= compute_entry;
        write_word <= result;
      end
    end
  end

  // answers
  assign host_done = write_valid && write_host;
  assign host_result = write_word[18:0];
  assign lookup_valid = write_valid && write_lookup;
  assign lookup_live = write_word[LIVE_BIT];

  assign idle = !host_pending && !hardware_pending && !compute_valid && !write_valid;

endmodule
