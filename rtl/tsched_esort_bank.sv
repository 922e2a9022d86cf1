// Eligibility sorter bank

module tsched_esort_bank
  import tsched_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [TIME_BITS-1:0]        now,
  input  logic [TIME_BITS-1:0]        late_limit,
  input  logic                        insert_valid,
  input  logic                        insert_eligible,
  input  logic [TIME_BITS-1:0]        insert_key,
  input  logic [TIME_BITS-1:0]        insert_deadline,
  input  logic [PORT_FLOW_BITS-1:0]   insert_flow,
  input  logic [LENGTH_BITS-1:0]      insert_len,
  input  logic                        remove,
  output logic                        head_ready,
  output logic [TIME_BITS-1:0]        head_key,
  output logic [TIME_BITS-1:0]        head_deadline,
  output logic                        head_late,
  output logic                        head_urgent,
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
  localparam int ELIGIBLE_BIT = LEN_LSB + LENGTH_BITS;
  localparam int LATE_BIT = ELIGIBLE_BIT + 1;
  localparam int VALID_BIT = LATE_BIT + 1;
  localparam int ENTRY_BITS = VALID_BIT + 1;

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  logic                  gated_clk;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_next;
  logic [ENTRIES+1:0][ENTRY_BITS-1:0] updated;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    eligible;
  logic [ENTRIES-1:0]    late;
  logic [ENTRIES-1:0]    eligible_next;
  logic [ENTRIES-1:0]    late_next;
  logic [ENTRIES-1:0]    flag_change;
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

  // Split registered flags
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid[i] = entry[i][VALID_BIT];
      eligible[i] = entry[i][ELIGIBLE_BIT];
      late[i] = entry[i][LATE_BIT];
    end
  end

  // Update eligible and late flags
  // updated[i+1] holds entry i, with an empty entry at each end of the array.
  always_comb begin
    updated[0] = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      eligible_next[i] = eligible[i] | !earlier(now, entry[i][KEY_LSB +: TIME_BITS]);
      late_next[i] = late[i] | (eligible[i] & earlier(entry[i][DEADLINE_LSB +: TIME_BITS], late_limit));
      flag_change[i] = valid[i] & ((eligible_next[i] & !eligible[i]) | (late_next[i] & !late[i]));
      updated[i+1] = entry[i];
      updated[i+1][ELIGIBLE_BIT] = eligible_next[i];
      updated[i+1][LATE_BIT] = late_next[i];
    end
    updated[ENTRIES+1] = '0;
  end

  // Place the new entry
  // An eligible entry goes behind every eligible one. Any other entry also goes behind
  // waiting entries whose key is not later than its own, so equal keys keep arrival order.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      behind[i] = valid[i] & (eligible_next[i] | (!insert_eligible & !earlier(insert_key, entry[i][KEY_LSB +: TIME_BITS])));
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
    new_entry[ELIGIBLE_BIT] = insert_eligible;
    new_entry[LATE_BIT] = 1'b0;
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
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_next[i] = ({ENTRY_BITS{take_previous[i]}} & updated[i])
                    | ({ENTRY_BITS{take_own[i]}} & updated[i+1])
                    | ({ENTRY_BITS{take_next[i]}} & updated[i+2])
                    | ({ENTRY_BITS{take_new[i]}} & new_entry);
    end
  end

  // Gate the entry clock
  assign enable = !rst_n | insert_valid | remove | (|flag_change);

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
      if (!rst_n) begin
        entry[i][VALID_BIT] <= 1'b0;
      end
    end
  end

  // Drive head and occupancy
  assign head_ready = valid[0] & eligible[0];
  assign head_key = entry[0][KEY_LSB +: TIME_BITS];
  assign head_deadline = entry[0][DEADLINE_LSB +: TIME_BITS];
  assign head_late = late_next[0];
  assign head_urgent = late[0];
  assign head_flow = entry[0][FLOW_LSB +: PORT_FLOW_BITS];
  assign head_len = entry[0][LEN_LSB +: LENGTH_BITS];
  assign occupied = valid;

endmodule
