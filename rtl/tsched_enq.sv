// Enqueue channel lookup

module tsched_enq
  import tsched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Enqueue channel
  input  logic                            enq_valid,
  output logic                            enq_ready,
  input  logic [FLOW_BITS-1:0]            enq_flow,
  input  logic [LENGTH_BITS-1:0]          enq_len,
  input  logic [TIME_BITS-1:0]            arrival,
  input  logic [CLASSES*BOUND_BITS-1:0]   bounds,

  // Crossbar reservation
  output logic                            reserve_valid,
  output logic [1:0]                      reserve_port,
  input  logic                            reserve_grant,
  input  logic [2:0]                      reserve_slot,

  // Skid contents for the crossbar's age order
  output logic                            head_waiting,
  output logic                            back_waiting,
  output logic [1:0]                      back_port,

  // Request to the crossbar queue
  output logic                            request_valid,
  output logic [1:0]                      request_port,
  output logic [2:0]                      request_slot,
  output logic [PORT_FLOW_BITS-1:0]       request_flow,
  output logic [LENGTH_BITS-1:0]          request_len,
  output logic [TIME_BITS-1:0]            request_arrival,
  output logic [RATE_BITS-1:0]            request_rate,
  output logic [BOUND_BITS-1:0]           request_bound,

  // Flow-table access from the register port
  input  logic                            table_start,
  input  logic                            table_write,
  input  logic [FLOW_BITS-1:0]            table_flow,
  input  logic [31:0]                     table_data,
  input  logic [3:0]                      table_strobe,
  output logic                            table_done,
  output logic [31:0]                     table_rdata
);

  // Skid buffer
  logic                       head_valid;
  logic [FLOW_BITS-1:0]       head_flow;
  logic [LENGTH_BITS-1:0]     head_len;
  logic [TIME_BITS-1:0]       head_arrival;
  logic                       back_valid;
  logic [FLOW_BITS-1:0]       back_flow;
  logic [LENGTH_BITS-1:0]     back_len;
  logic [TIME_BITS-1:0]       back_arrival;
  logic                       ready_q;
  logic                       accept;
  logic                       head_leaves;
  logic                       head_load;
  logic                       back_load;
  logic                       head_valid_next;
  logic                       back_valid_next;

  // Flow-table sequence
  logic                       table_read_cycle;
  logic                       table_finish_cycle;
  logic                       table_done_q;
  logic                       table_active;
  logic                       table_writing;
  logic                       skid_hold;

  // Macro pins
  logic [1:0]                 ram_enable;
  logic                       ram_write;
  logic [7:0]                 ram_address;
  logic [127:0]               ram_write_data;
  logic [127:0]               ram_read_data0;
  logic [127:0]               ram_read_data1;

  // Read stage
  logic                       read_valid;
  logic [FLOW_BITS-1:0]       read_flow;
  logic [LENGTH_BITS-1:0]     read_len;
  logic [TIME_BITS-1:0]       read_arrival;
  logic [2:0]                 read_slot;

  // Entry stage
  logic                       select_ram;
  logic [1:0]                 select_entry;
  logic [127:0]               read_word;
  logic [31:0]                read_entry;
  logic [127:0]               replace_mask;
  logic                       entry_load;
  logic                       entry_valid;
  logic [FLOW_BITS-1:0]       entry_flow;
  logic [LENGTH_BITS-1:0]     entry_len;
  logic [TIME_BITS-1:0]       entry_arrival;
  logic [2:0]                 entry_slot;
  logic [31:0]                entry_word;
  logic [CLASS_BITS-1:0]      entry_class;

  // Request stage
  logic                       request_valid_q;
  logic [FLOW_BITS-1:0]       request_flow_q;
  logic [LENGTH_BITS-1:0]     request_len_q;
  logic [TIME_BITS-1:0]       request_arrival_q;
  logic [2:0]                 request_slot_q;
  logic [RATE_BITS-1:0]       request_rate_q;
  logic [BOUND_BITS-1:0]      request_bound_q;
  logic                       table_write_q;
  logic [FLOW_BITS-1:0]       table_flow_q;
  logic [31:0]                table_data_q;
  logic [3:0]                 table_strobe_q;

  // Decide skid moves
  assign accept = enq_valid & ready_q;
  assign head_leaves = reserve_grant;
  assign head_load = ~head_valid | head_leaves;
  assign back_load = accept & head_valid & ~head_leaves;
  assign head_valid_next = back_valid | accept | (head_valid & ~head_leaves);
  assign back_valid_next = back_valid ? ~head_leaves : back_load;

  // Track skid occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      back_valid <= back_valid_next;
      ready_q <= ~(head_valid_next & back_valid_next);
    end
  end

  // Load skid entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_flow <= back_valid ? back_flow : enq_flow;
      head_len <= back_valid ? back_len : enq_len;
      head_arrival <= back_valid ? back_arrival : arrival;
    end
    if (back_load) begin
      back_flow <= enq_flow;
      back_len <= enq_len;
      back_arrival <= arrival;
    end
  end

  assign enq_ready = ready_q;

  // Ask for a queue slot
  assign reserve_valid = head_valid & ~skid_hold;
  assign reserve_port = head_flow[10:9];

  // Show both skid entries to the crossbar
  assign head_waiting = head_valid;
  assign back_waiting = back_valid;
  assign back_port = back_flow[10:9];

  // Sequence the flow-table access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_cycle <= 1'b0;
      table_finish_cycle <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      table_read_cycle <= table_start;
      table_finish_cycle <= table_read_cycle;
      table_done_q <= table_finish_cycle;
    end
  end

  // Keep a copy of the operation in each channel
  // The register port holds one copy for all four channels, which lie up to 400 um
  // apart; a local copy keeps that long wire off the lookup's selects.
  always_ff @(posedge clk) begin
    if (table_start) begin
      table_write_q <= table_write;
      table_flow_q <= table_flow;
      table_data_q <= table_data;
      table_strobe_q <= table_strobe;
    end
  end

  assign table_writing = table_finish_cycle & table_write_q;
  assign table_active = table_read_cycle | table_writing;
  assign skid_hold = table_active;

  // Drive the macros
  always_comb begin
    ram_address = table_active ? table_flow_q[9:2] : head_flow[9:2];
    ram_write = table_writing;
    ram_enable[0] = table_active ? ~table_flow_q[10] : head_leaves & ~head_flow[10];
    ram_enable[1] = table_active ? table_flow_q[10] : head_leaves & head_flow[10];
  end

  tsched_table_ram u_table0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data0)
  );

  tsched_table_ram u_table1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data1)
  );

  // Register the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_leaves;
    end
  end

  always_ff @(posedge clk) begin
    read_flow <= head_flow;
    read_len <= head_len;
    read_arrival <= head_arrival;
    read_slot <= reserve_slot;
  end

  // Select the word and entry
  always_comb begin
    select_ram = table_finish_cycle ? table_flow_q[10] : read_flow[10];
    select_entry = table_finish_cycle ? table_flow_q[1:0] : read_flow[1:0];
    read_word = select_ram ? ram_read_data1 : ram_read_data0;
    read_entry = read_word[select_entry*32 +: 32];
  end

  // Merge the new entry into the word
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        replace_mask[entry*32+lane*8 +: 8] = {8{table_flow_q[1:0] == entry[1:0] && table_strobe_q[lane]}};
      end
    end
    ram_write_data = (read_word & ~replace_mask) | ({4{table_data_q}} & replace_mask);
  end

  // Register the entry stage
  assign entry_load = read_valid | table_finish_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  // Capture the macro output only after an enabled read, because it is unknown otherwise
  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_word <= read_entry;
    end
  end

  always_ff @(posedge clk) begin
    entry_flow <= read_flow;
    entry_len <= read_len;
    entry_arrival <= read_arrival;
    entry_slot <= read_slot;
  end

  assign entry_class = entry_word[31:28];
  assign table_done = table_done_q;
  assign table_rdata = entry_word;

  // Register the request with its bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_flow_q <= entry_flow;
    request_len_q <= entry_len;
    request_arrival_q <= entry_arrival;
    request_slot_q <= entry_slot;
    request_rate_q <= entry_word[RATE_BITS-1:0];
    request_bound_q <= bounds[entry_class*BOUND_BITS +: BOUND_BITS];
  end

  assign request_valid = request_valid_q;
  assign request_port = request_flow_q[10:9];
  assign request_slot = request_slot_q;
  assign request_flow = request_flow_q[PORT_FLOW_BITS-1:0];
  assign request_len = request_len_q;
  assign request_arrival = request_arrival_q;
  assign request_rate = request_rate_q;
  assign request_bound = request_bound_q;

endmodule
