// Deadline sorter

module tsched_dsort
  import tsched_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [TIME_BITS-1:0] late_limit,
  input  logic [LATE_ORDER_BITS-1:0] late_order,
  input  logic                 in_valid,
  input  logic [TIME_BITS-1:0] in_deadline,
  input  logic                 in_late,
  input  logic [LATE_ORDER_BITS-1:0] in_order,
  input  logic [PORT_FLOW_BITS-1:0]           in_flow,
  input  logic [LENGTH_BITS-1:0]          in_len,
  output logic                 dep_valid,
  output logic [PORT_FLOW_BITS-1:0]           dep_flow,
  output logic [LENGTH_BITS-1:0]          dep_len,
  input  logic                 dep_ready,
  output logic [4:0]           count,
  output logic                 departed,
  output logic                 turning_late
);

  localparam int ENTRIES = DSORT_ENTRIES;

  // Entry fields
  localparam int DEADLINE_LSB = 0;
  localparam int FLOW_LSB = DEADLINE_LSB + TIME_BITS;
  localparam int LEN_LSB = FLOW_LSB + PORT_FLOW_BITS;
  localparam int ORDER_LSB = LEN_LSB + LENGTH_BITS;
  localparam int LATE_BIT = ORDER_LSB + LATE_ORDER_BITS;
  localparam int VALID_BIT = LATE_BIT + 1;
  localparam int ENTRY_BITS = VALID_BIT + 1;

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  function automatic logic order_earlier(input logic [LATE_ORDER_BITS-1:0] a,
                                         input logic [LATE_ORDER_BITS-1:0] b);
    logic [LATE_ORDER_BITS-1:0] difference;
    difference = a - b;
    return difference[LATE_ORDER_BITS-1];
  endfunction

  logic                  gated_clk;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] stay_entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] depart_entry;
  logic [ENTRIES+1:0][ENTRY_BITS-1:0] updated;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] stored;
  logic [ENTRY_BITS-1:0] refreshed;
  logic [ENTRY_BITS-1:0] staying;
  logic [ENTRY_BITS-1:0] departing;
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    late;
  logic [ENTRIES-1:0][TIME_BITS-1:0] deadline;
  logic [ENTRIES-1:0][LATE_ORDER_BITS-1:0] order;
  logic [ENTRIES-1:0]    late_next;
  logic [ENTRIES-1:0]    turning;
  logic [ENTRIES-1:0]    behind;
  logic [ENTRIES-1:0]    behind_previous;
  logic [ENTRIES-1:0]    behind_next;
  logic [ENTRIES-1:0]    behind_or_first;
  logic [ENTRIES-1:0]    stay_take_own;
  logic [ENTRIES-1:0]    stay_take_previous;
  logic [ENTRIES-1:0]    stay_take_new;
  logic [ENTRIES-1:0]    depart_take_own;
  logic [ENTRIES-1:0]    depart_take_next;
  logic [ENTRIES-1:0]    depart_take_new;
  logic [4:0]            stay_count;
  logic [4:0]            depart_count;
  logic                  enable;

  // Split registered fields
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stored = entry[i];
      valid[i] = stored[VALID_BIT];
      late[i] = stored[LATE_BIT];
      deadline[i] = stored[DEADLINE_LSB +: TIME_BITS];
      order[i] = stored[ORDER_LSB +: LATE_ORDER_BITS];
    end
  end

  // Update late flags
  // An entry that turns late records the late order count of this cycle. updated[i+1]
  // holds entry i, with an empty entry at each end of the array.
  always_comb begin
    updated[0] = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      turning[i] = valid[i] & !late[i] & earlier(deadline[i], late_limit);
      late_next[i] = late[i] | earlier(deadline[i], late_limit);
      refreshed = entry[i];
      refreshed[LATE_BIT] = late_next[i];
      if (turning[i]) begin
        refreshed[ORDER_LSB +: LATE_ORDER_BITS] = late_order;
      end
      updated[i+1] = refreshed;
    end
    updated[ENTRIES+1] = '0;
  end

  assign turning_late = |turning;

  // Place the new entry
  // A late entry goes behind the late entries whose order is not later than its own and
  // ahead of the rest, including those that turn late in this cycle. Any other entry goes
  // behind every late one and behind on-time entries whose deadline is not later than its
  // own, so equal deadlines keep arrival order.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (in_late) begin
        behind[i] = valid[i] & late[i] & !order_earlier(in_order, order[i]);
      end else begin
        behind[i] = valid[i] & (late_next[i] | !earlier(in_deadline, deadline[i]));
      end
    end
    behind_previous = {behind[ENTRIES-2:0], 1'b1};
    behind_next = {1'b0, behind[ENTRIES-1:1]};
    behind_or_first = behind | {{(ENTRIES-1){1'b0}}, 1'b1};
  end

  // Build the new entry
  always_comb begin
    new_entry = '0;
    new_entry[DEADLINE_LSB +: TIME_BITS] = in_deadline;
    new_entry[FLOW_LSB +: PORT_FLOW_BITS] = in_flow;
    new_entry[LEN_LSB +: LENGTH_BITS] = in_len;
    new_entry[ORDER_LSB +: LATE_ORDER_BITS] = in_order;
    new_entry[LATE_BIT] = in_late;
    new_entry[VALID_BIT] = 1'b1;
  end

  // Compute the next state without a departure
  always_comb begin
    stay_take_own = {ENTRIES{!in_valid}} | behind;
    stay_take_new = {ENTRIES{in_valid}} & ~behind & behind_previous;
    stay_take_previous = {ENTRIES{in_valid}} & ~behind & ~behind_previous;
    for (int i = 0; i < ENTRIES; i++) begin
      staying = ({ENTRY_BITS{stay_take_previous[i]}} & updated[i])
              | ({ENTRY_BITS{stay_take_own[i]}} & updated[i+1])
              | ({ENTRY_BITS{stay_take_new[i]}} & new_entry);
      staying[VALID_BIT] = staying[VALID_BIT] & rst_n;
      stay_entry[i] = staying;
    end
    stay_count = count + {4'd0, in_valid};
  end

  // Compute the next state with a departure
  // Entry 0 leaves even when the new entry sorts ahead of it, because it was already
  // presented at the port. An empty sorter gives the same result as the stay case.
  always_comb begin
    depart_take_next = {ENTRIES{!in_valid}} | behind_next;
    depart_take_new = {ENTRIES{in_valid}} & ~behind_next & behind_or_first;
    depart_take_own = {ENTRIES{in_valid}} & ~behind_next & ~behind_or_first;
    for (int i = 0; i < ENTRIES; i++) begin
      departing = ({ENTRY_BITS{depart_take_own[i]}} & updated[i+1])
                | ({ENTRY_BITS{depart_take_next[i]}} & updated[i+2])
                | ({ENTRY_BITS{depart_take_new[i]}} & new_entry);
      departing[VALID_BIT] = departing[VALID_BIT] & rst_n;
      depart_entry[i] = departing;
    end
    depart_count = count + {4'd0, in_valid} - {4'd0, valid[0]};
  end

  // Gate the entry clock
  // The enable leaves out dep_ready, which arrives too late for the gate. An empty
  // sorter with no new entry holds every entry.
  assign enable = !rst_n | in_valid | valid[0];

  tsched_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Store entries
  // dep_ready only selects between the two precomputed states in front of each flop.
  // Reset clears the valid bits inside both states, so it adds no gate after this mux.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry[i] <= dep_ready ? depart_entry[i] : stay_entry[i];
    end
  end

  // Count entries and pulse departures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      departed <= 1'b0;
    end else begin
      count <= dep_ready ? depart_count : stay_count;
      departed <= dep_ready & valid[0];
    end
  end

  // Drive the departure port
  assign dep_valid = valid[0];
  assign dep_flow = entry[0][FLOW_LSB +: PORT_FLOW_BITS];
  assign dep_len = entry[0][LEN_LSB +: LENGTH_BITS];

endmodule
