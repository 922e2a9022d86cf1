// Configuration and status registers

module tsched_csr
  import tsched_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         response_ack,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         core_in_reset,
  output logic         access_blocked,
  output logic [287:0] bounds,
  output logic         table_start,
  output logic         table_write,
  output logic [10:0]  table_flow,
  output logic [31:0]  table_data,
  output logic [3:0]   table_strobe,
  input  logic [3:0]   table_done,
  input  logic [31:0]  table_rdata,
  input  logic [23:0]  esort_count,
  input  logic [19:0]  dsort_count,
  input  logic [3:0]   event_insert,
  input  logic [3:0]   event_depart,
  input  logic [3:0]   event_drop,
  input  logic [3:0]   event_saturate,
  input  logic [3:0]   event_window
);

  localparam logic [15:0] ID_CODE = 16'h75C4;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [7:0] ENTRIES_FIELD = 8'(ENTRIES_PER_BANK);

  // Register offsets inside a port block
  localparam logic [2:0] PORT_STATUS = 3'd0;
  localparam logic [2:0] PORT_ERROR = 3'd1;
  localparam logic [2:0] PORT_ENQUEUE_COUNT = 3'd2;
  localparam logic [2:0] PORT_DEPARTURE_COUNT = 3'd3;
  localparam logic [2:0] PORT_SATURATION_COUNT = 3'd4;

  logic        reset_last_cycle;
  logic        request_dropped;
  logic        decode_pending;
  logic        table_pending;
  logic        accept;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_aligned;
  logic        select_id;
  logic        select_control;
  logic        select_bound;
  logic        select_port;
  logic        select_table;
  logic        mapped;
  logic [3:0]  bound_index;
  logic [1:0]  port_index;
  logic [2:0]  port_register;
  logic        register_write;
  logic [31:0] read_value;

  logic [3:0]  table_needed;
  logic [3:0]  table_seen;
  logic        table_complete;

  logic        count_clear;
  logic [3:0]  insert_seen;
  logic [3:0]  depart_seen;
  logic [3:0]  drop_seen;
  logic [3:0]  saturate_seen;
  logic [3:0]  window_seen;
  logic [11:0] error_bits;
  logic [127:0] enqueue_count;
  logic [127:0] departure_count;
  logic [63:0] saturation_count;

  // Stretch the core reset flag
  // The flag stays set for one clk cycle after rst_n returns high, so the
  // next aclk edge sees even a one-cycle reset pulse.
  always_ff @(posedge clk) begin
    reset_last_cycle <= ~rst_n;
    core_in_reset <= ~rst_n | reset_last_cycle;
  end

  // Refuse new register accesses from the cycle in which rst_n is low
  // The flag only rises at the edge that samples rst_n low, too late for a ready
  // flop clocked at that edge. rst_n is synchronous to clk, and aclk edges fall on
  // clk edges, so this is a one-cycle path into the aclk flops.
  assign access_blocked = ~rst_n | core_in_reset;

  // Take a new request
  // A request left over from before a reset is still high for at most one
  // clk edge after the aclk edge that sees core_in_reset, and the flag is
  // still set at that edge, so it is never taken.
  assign accept = request_valid & ~core_in_reset & ~response_ack & ~decode_pending & ~table_pending;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
      held_strobe <= request_strobe;
    end
  end

  // Track a request withdrawn while it is served
  // The register side drops request_valid without an acknowledge only when
  // aresetn resets it. The access then runs to its end but is not
  // acknowledged, so a later request never takes its answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_dropped <= 1'b0;
    end else if (accept) begin
      request_dropped <= 1'b0;
    end else if ((decode_pending | table_pending) & ~request_valid) begin
      request_dropped <= 1'b1;
    end
  end

  // Decode the address
  assign address_aligned = held_address[1:0] == 2'b00;
  assign select_id = held_address[15:2] == 14'h0000;
  assign select_control = held_address[15:2] == 14'h0001;
  assign select_bound = held_address[15:6] == 10'h001;
  assign select_port = held_address[15:7] == 9'h002;
  assign select_table = held_address[15:13] == 3'b100;
  assign bound_index = held_address[5:2];
  assign port_index = held_address[6:5];
  assign port_register = held_address[4:2];
  assign mapped = address_aligned & (select_id | select_control | select_bound | select_table | (select_port & (port_register <= PORT_SATURATION_COUNT)));
  assign register_write = decode_pending & held_write & mapped & ~select_table;

  // Select the read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = {ID_CODE, REVISION, ENTRIES_FIELD};
    end
    if (select_bound) begin
      read_value[BOUND_BITS-1:0] = bounds[bound_index*BOUND_BITS +: BOUND_BITS];
    end
    if (select_port) begin
      case (port_register)
        PORT_STATUS: begin
          read_value[5:0] = esort_count[port_index*6 +: 6];
          read_value[12:8] = dsort_count[port_index*5 +: 5];
        end
        PORT_ERROR: begin
          read_value[2:0] = error_bits[port_index*3 +: 3];
        end
        PORT_ENQUEUE_COUNT: begin
          read_value = enqueue_count[port_index*32 +: 32];
        end
        PORT_DEPARTURE_COUNT: begin
          read_value = departure_count[port_index*32 +: 32];
        end
        PORT_SATURATION_COUNT: begin
          read_value[15:0] = saturation_count[port_index*16 +: 16];
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // Serve the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_pending <= 1'b0;
      table_pending <= 1'b0;
      table_start <= 1'b0;
      response_ack <= 1'b0;
    end else begin
      decode_pending <= accept;
      table_start <= decode_pending & mapped & select_table;
      if (decode_pending & mapped & select_table) begin
        table_pending <= 1'b1;
      end else if (table_complete) begin
        table_pending <= 1'b0;
      end
      if (decode_pending & ~(mapped & select_table)) begin
        response_ack <= request_valid;
      end else if (table_complete) begin
        response_ack <= request_valid & ~request_dropped;
      end else if (!request_valid) begin
        response_ack <= 1'b0;
      end
    end
  end

  // Form the answer
  always_ff @(posedge clk) begin
    if (decode_pending) begin
      response_error <= ~mapped;
      response_data <= (mapped & ~held_write) ? read_value : 32'h0;
    end else if (table_complete) begin
      response_error <= 1'b0;
      response_data <= held_write ? 32'h0 : table_rdata;
    end
  end

  // Collect the channel completions
  // A write is done when all four copies are written, a read when copy 0 has
  // returned the entry. The read data is valid with channel 0's pulse.
  assign table_needed = held_write ? 4'hF : 4'h1;
  assign table_complete = table_pending & (((table_seen | table_done) & table_needed) == table_needed);

  always_ff @(posedge clk) begin
    if (!rst_n || table_complete) begin
      table_seen <= '0;
    end else if (table_pending) begin
      table_seen <= table_seen | table_done;
    end
  end

  // Drive the flow-table operation
  assign table_write = held_write;
  assign table_flow = held_address[12:2];
  assign table_data = held_data;
  assign table_strobe = held_strobe;

  // Write the delay bounds
  for (genvar index = 0; index < CLASSES; index++) begin : g_bound
    logic bound_enable;
    logic bound_clock;

    assign bound_enable = ~rst_n | (register_write & select_bound & (bound_index == index));

    tsched_clock_gate u_gate (
      .clk         (clk),
      .enable      (bound_enable),
      .test_enable (test_enable),
      .gated_clk   (bound_clock)
    );

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      localparam int LOW = index * BOUND_BITS + lane * 8;
      localparam int WIDTH = (lane == 2) ? BOUND_BITS - 16 : 8;

      always_ff @(posedge bound_clock) begin
        if (!rst_n) begin
          bounds[LOW +: WIDTH] <= '0;
        end else if (held_strobe[lane]) begin
          bounds[LOW +: WIDTH] <= held_data[lane*8 +: WIDTH];
        end
      end
    end
  end

  // Pulse the counter clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= register_write & select_control & held_strobe[0] & held_data[0];
    end
  end

  // Register the unit events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_seen <= '0;
      depart_seen <= '0;
      drop_seen <= '0;
      saturate_seen <= '0;
      window_seen <= '0;
    end else begin
      insert_seen <= event_insert;
      depart_seen <= event_depart;
      drop_seen <= event_drop;
      saturate_seen <= event_saturate;
      window_seen <= event_window;
    end
  end

  // Count and flag per port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [2:0] error_clear;
    logic [2:0] error_set;

    // Clear the error bits written with 1, new events win
    assign error_clear = (register_write & select_port & (port_index == port) & (port_register == PORT_ERROR) & held_strobe[0]) ? held_data[2:0] : 3'b000;
    assign error_set = {window_seen[port], saturate_seen[port], drop_seen[port]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_bits[port*3 +: 3] <= '0;
      end else begin
        error_bits[port*3 +: 3] <= (error_bits[port*3 +: 3] & ~error_clear) | error_set;
      end
    end

    // Count events, the clear wins
    always_ff @(posedge clk) begin
      if (!rst_n || count_clear) begin
        enqueue_count[port*32 +: 32] <= '0;
      end else if (insert_seen[port]) begin
        enqueue_count[port*32 +: 32] <= enqueue_count[port*32 +: 32] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || count_clear) begin
        departure_count[port*32 +: 32] <= '0;
      end else if (depart_seen[port]) begin
        departure_count[port*32 +: 32] <= departure_count[port*32 +: 32] + 32'd1;
      end
    end

    // Hold the saturation count at its maximum
    always_ff @(posedge clk) begin
      if (!rst_n || count_clear) begin
        saturation_count[port*16 +: 16] <= '0;
      end else if (saturate_seen[port] && saturation_count[port*16 +: 16] != 16'hFFFF) begin
        saturation_count[port*16 +: 16] <= saturation_count[port*16 +: 16] + 16'd1;
      end
    end
  end

endmodule
