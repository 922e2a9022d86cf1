// Eligibility sorter bank

module tsched_esort_bank
  import tsched_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [TIME_BITS-1:0]        now_next,
  input  logic [TIME_BITS-1:0]        late_limit_next,
  input  logic [LATE_ORDER_BITS-1:0]  late_order,
  input  logic                        insert_valid,
  input  logic                        insert_eligible,
  input  logic                        insert_eligible_next,
  input  logic [TIME_BITS-1:0]        insert_key,
  input  logic [TIME_BITS-1:0]        insert_deadline,
  input  logic [PORT_FLOW_BITS-1:0]   insert_flow,
  input  logic [LENGTH_BITS-1:0]      insert_len,
  input  logic                        remove,
  output logic                        head_ready,
  output logic [TIME_BITS-1:0]        head_key,
  output logic [TIME_BITS-1:0]        head_deadline,
  output logic                        head_late,
  output logic [LATE_ORDER_BITS-1:0]  head_order,
  output logic                        turning_late,
  output logic [PORT_FLOW_BITS-1:0]   head_flow,
  output logic [LENGTH_BITS-1:0]      head_len,
  output logic [ENTRIES_PER_BANK-1:0] occupied
);

  localparam int ENTRIES = ENTRIES_PER_BANK;

  // Entry fields
  localparam int KEY_LSB = 0;
  localparam int DEADLINE_LSB = KEY_LSB + TIME_BITS;
  localparam int FLOW_LSB = DEADLINE_LSB + TIME_BITS;
  localparam int LEN_LSB = FLOW_LSB + PORT_FLOW_BITS;
  localparam int VALID_BIT = LEN_LSB + LENGTH_BITS;
  localparam int ENTRY_BITS = VALID_BIT + 1;

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  logic                  gated_clk;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_next;
  logic [ENTRIES+1:0][ENTRY_BITS-1:0] shifted;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] stored;
  logic [ENTRY_BITS-1:0] merged;
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0][TIME_BITS-1:0] key;
  logic [ENTRIES-1:0][TIME_BITS-1:0] deadline;
  logic [ENTRIES-1:0]    eligible;
  logic [ENTRIES-1:0]    late;
  logic [ENTRIES+1:0]    eligible_updated;
  logic [ENTRIES+1:0]    late_updated;
  logic [ENTRIES-1:0]    eligible_next;
  logic [ENTRIES-1:0]    late_next;
  logic [ENTRIES-1:0]    turning;
  logic [ENTRIES-1:0][LATE_ORDER_BITS-1:0] order;
  logic [ENTRIES+1:0][LATE_ORDER_BITS-1:0] order_updated;
  logic [ENTRIES-1:0][LATE_ORDER_BITS-1:0] order_next;
  logic [ENTRIES-1:0]    behind;
  logic [ENTRIES-1:0]    behind_previous;
  logic [ENTRIES-1:0]    behind_next;
  logic [ENTRIES-1:0]    behind_or_first;
  logic                  insert_only;
  logic                  remove_only;
  logic                  insert_remove;
  logic                  hold;
  logic [ENTRIES-1:0]    take_own;
  logic [ENTRIES-1:0]    take_previous;
  logic [ENTRIES-1:0]    take_next;
  logic [ENTRIES-1:0]    take_new;
  logic                  enable;

  // Split registered fields
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stored = entry[i];
      valid[i] = stored[VALID_BIT];
      key[i] = stored[KEY_LSB +: TIME_BITS];
      deadline[i] = stored[DEADLINE_LSB +: TIME_BITS];
    end
  end

  // Update eligible and late flags for the next cycle
  // The flags are compared against the time base of the next cycle and stored, so the
  // insertion path and the bank's clock-gate enable see registered flags only. An entry
  // that turns late records the late order count of this cycle. Index i+1 holds entry i,
  // with an empty entry at each end of the array.
  always_comb begin
    shifted[0] = '0;
    eligible_updated[0] = 1'b0;
    late_updated[0] = 1'b0;
    order_updated[0] = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      shifted[i+1] = entry[i];
      turning[i] = valid[i] & eligible[i] & !late[i] & earlier(deadline[i], late_limit_next);
      eligible_updated[i+1] = eligible[i] | !earlier(now_next, key[i]);
      late_updated[i+1] = late[i] | turning[i];
      order_updated[i+1] = turning[i] ? late_order : order[i];
    end
    shifted[ENTRIES+1] = '0;
    eligible_updated[ENTRIES+1] = 1'b0;
    late_updated[ENTRIES+1] = 1'b0;
    order_updated[ENTRIES+1] = '0;
  end

  // Place the new entry
  // An eligible entry goes behind every eligible one. Any other entry also goes behind
  // waiting entries whose key is not later than its own, so equal keys keep arrival order.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      behind[i] = valid[i] & (eligible[i] | (!insert_eligible & !earlier(insert_key, key[i])));
    end
    behind_previous = {behind[ENTRIES-2:0], 1'b1};
    behind_next = {1'b0, behind[ENTRIES-1:1]};
    behind_or_first = behind | {{(ENTRIES-1){1'b0}}, 1'b1};
  end

  // Build the new entry
  always_comb begin
    new_entry = '0;
    new_entry[KEY_LSB +: TIME_BITS] = insert_key;
    new_entry[DEADLINE_LSB +: TIME_BITS] = insert_deadline;
    new_entry[FLOW_LSB +: PORT_FLOW_BITS] = insert_flow;
    new_entry[LEN_LSB +: LENGTH_BITS] = insert_len;
    new_entry[VALID_BIT] = 1'b1;
  end

  // Select each entry's source
  // The removed head is always eligible, so the new entry never lands in front of it.
  always_comb begin
    insert_only = insert_valid & !remove;
    remove_only = !insert_valid & remove;
    insert_remove = insert_valid & remove;
    hold = !insert_valid & !remove;
    take_next = ({ENTRIES{insert_remove}} & behind_next) | {ENTRIES{remove_only}};
    take_new = ({ENTRIES{insert_remove}} & ~behind_next & behind_or_first) | ({ENTRIES{insert_only}} & ~behind & behind_previous);
    take_own = ({ENTRIES{insert_remove}} & ~behind_next & ~behind_or_first) | ({ENTRIES{insert_only}} & behind) | {ENTRIES{hold}};
    take_previous = {ENTRIES{insert_only}} & ~behind & ~behind_previous;
  end

  // Merge the selected sources
  // A new entry starts not late, and reset clears every valid bit.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      merged = ({ENTRY_BITS{take_previous[i]}} & shifted[i])
             | ({ENTRY_BITS{take_own[i]}} & shifted[i+1])
             | ({ENTRY_BITS{take_next[i]}} & shifted[i+2])
             | ({ENTRY_BITS{take_new[i]}} & new_entry);
      merged[VALID_BIT] = merged[VALID_BIT] & rst_n;
      entry_next[i] = merged;
      eligible_next[i] = (take_previous[i] & eligible_updated[i])
                       | (take_own[i] & eligible_updated[i+1])
                       | (take_next[i] & eligible_updated[i+2])
                       | (take_new[i] & insert_eligible_next);
      late_next[i] = (take_previous[i] & late_updated[i])
                   | (take_own[i] & late_updated[i+1])
                   | (take_next[i] & late_updated[i+2]);
      order_next[i] = ({LATE_ORDER_BITS{take_previous[i]}} & order_updated[i])
                    | ({LATE_ORDER_BITS{take_own[i]}} & order_updated[i+1])
                    | ({LATE_ORDER_BITS{take_next[i]}} & order_updated[i+2]);
    end
  end

  // Gate the entry clock
  assign enable = !rst_n | insert_valid | remove;

  tsched_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Store entries
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  // Store flags and late order on the free-running clock
  // They change without an insertion or removal, so they stay out of the gated group.
  // The order of an entry that is not late is never read, so it needs no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      late <= '0;
    end else begin
      eligible <= eligible_next;
      late <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  // Drive head and occupancy
  assign head_ready = valid[0] & eligible[0];
  assign head_key = entry[0][KEY_LSB +: TIME_BITS];
  assign head_deadline = entry[0][DEADLINE_LSB +: TIME_BITS];
  assign head_late = late[0];
  assign head_order = order[0];
  assign turning_late = |turning;
  assign head_flow = entry[0][FLOW_LSB +: PORT_FLOW_BITS];
  assign head_len = entry[0][LEN_LSB +: LENGTH_BITS];
  assign occupied = valid;

endmodule
