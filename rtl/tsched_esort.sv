// Eligibility sorter

module tsched_esort
  import tsched_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [TIME_BITS-1:0] now,
  input  logic [TIME_BITS-1:0] now_next,
  input  logic [TIME_BITS-1:0] late_limit_next,
  input  logic [LATE_ORDER_BITS-1:0] late_order,
  input  logic                 insert_valid,
  input  logic [TIME_BITS-1:0] insert_key,
  input  logic [TIME_BITS-1:0] insert_deadline,
  input  logic [PORT_FLOW_BITS-1:0]           insert_flow,
  input  logic [LENGTH_BITS-1:0]          insert_len,
  input  logic [4:0]           dsort_count,
  output logic                 migrate_valid,
  output logic [TIME_BITS-1:0] migrate_deadline,
  output logic                 migrate_late,
  output logic [LATE_ORDER_BITS-1:0] migrate_order,
  output logic [PORT_FLOW_BITS-1:0]           migrate_flow,
  output logic [LENGTH_BITS-1:0]          migrate_len,
  output logic                 credit,
  output logic                 inserted,
  output logic                 dropped,
  output logic [5:0]           count,
  output logic                 turning_late
);

  localparam int LAST = ENTRIES_PER_BANK - 1;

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

  logic                        insert_eligible;
  logic                        insert_eligible_next;
  logic [BANKS-1:0]            bank_insert;
  logic [BANKS-1:0]            bank_remove;
  logic [BANKS-1:0]            head_ready;
  logic [BANKS-1:0]            head_late;
  logic [BANKS-1:0]            late_head;
  logic [BANKS-1:0]            bank_turning;
  logic [BANKS*BANKS-1:0]      head_before;
  logic                        any_late;
  logic [BANKS-1:0]            candidate;
  logic [BANKS-1:0][TIME_BITS-1:0] head_key;
  logic [BANKS-1:0][TIME_BITS-1:0] head_deadline;
  logic [BANKS-1:0][LATE_ORDER_BITS-1:0] head_order;
  logic [BANKS-1:0][PORT_FLOW_BITS-1:0] head_flow;
  logic [BANKS-1:0][LENGTH_BITS-1:0] head_len;
  logic [BANKS-1:0][ENTRIES_PER_BANK-1:0] occupied;
  logic [BANKS*BANKS-1:0]      fewer;
  logic [ENTRIES_PER_BANK-1:0] bank_occupied;
  logic [BANKS-1:0]            least;
  logic [BANKS-1:0]            bank_full;
  logic                        accept;
  logic                        refuse;
  logic                        room;
  logic                        low_ready;
  logic                        high_ready;
  logic                        low_pick_one;
  logic                        high_pick_three;
  logic                        high_earlier;
  logic                        pick_high;
  logic                        start;
  logic [TIME_BITS-1:0]        chosen_deadline;
  logic                        chosen_late;
  logic [LATE_ORDER_BITS-1:0]  chosen_order;
  logic [PORT_FLOW_BITS-1:0]                  chosen_flow;
  logic [LENGTH_BITS-1:0]                 chosen_len;

  // Check the new entry against now and the next cycle's now
  assign insert_eligible = !earlier(now, insert_key);
  assign insert_eligible_next = !earlier(now_next, insert_key);

  // Compare bank occupancies
  // Occupancy is a thermometer code, so bank a holds fewer entries than bank b exactly
  // when b has a valid entry where a has none. Bit a * BANKS + b of fewer holds that.
  always_comb begin
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        fewer[a*BANKS+b] = |(occupied[b] & ~occupied[a]);
      end
      bank_occupied = occupied[a];
      bank_full[a] = bank_occupied[LAST];
    end
  end

  // Choose the least occupied bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      least[b] = 1'b1;
      for (int a = 0; a < BANKS; a++) begin
        if (a < b) begin
          least[b] = least[b] & fewer[b*BANKS+a];
        end else if (a > b) begin
          least[b] = least[b] & !fewer[a*BANKS+b];
        end
      end
    end
  end

  // Accept or drop the request
  assign refuse = insert_valid & (&bank_full);
  assign accept = insert_valid & !(&bank_full);
  assign bank_insert = {BANKS{accept}} & least;

  // Check room in the deadline sorter
  assign room = ({1'b0, dsort_count} + {5'd0, migrate_valid}) < 6'(DSORT_ENTRIES);

  // Restrict the choice to late heads when there are any
  // Keys of heads that waited through a long stall can alias in the modulo compare, so a
  // late head must win before keys are compared, or fresh heads could hold it back.
  assign late_head = head_ready & head_late;
  assign any_late = |late_head;
  assign candidate = head_ready & (head_late | {BANKS{!any_late}});

  // Report entries that turn late in any bank
  assign turning_late = |bank_turning;

  // Compare each pair of heads
  // Late heads go by late order, and by key only when their orders are equal. Bit
  // x * BANKS + y of head_before is set when head x goes before head y.
  always_comb begin
    head_before = '0;
    for (int x = 0; x < BANKS; x++) begin
      for (int y = 0; y < BANKS; y++) begin
        if (x != y) begin
          head_before[x*BANKS+y] = any_late
            ? order_earlier(head_order[x], head_order[y])
              | ((head_order[x] == head_order[y]) & earlier(head_key[x], head_key[y]))
            : earlier(head_key[x], head_key[y]);
        end
      end
    end
  end

  // Pick the earliest candidate head
  // All compares run in parallel, and the second level only selects among them. A tie
  // goes to the lower bank.
  always_comb begin
    logic earlier_1_0;
    logic earlier_3_2;
    logic earlier_2_0;
    logic earlier_2_1;
    logic earlier_3_0;
    logic earlier_3_1;

    earlier_1_0 = head_before[1*BANKS+0];
    earlier_3_2 = head_before[3*BANKS+2];
    earlier_2_0 = head_before[2*BANKS+0];
    earlier_2_1 = head_before[2*BANKS+1];
    earlier_3_0 = head_before[3*BANKS+0];
    earlier_3_1 = head_before[3*BANKS+1];

    low_ready = candidate[0] | candidate[1];
    high_ready = candidate[2] | candidate[3];
    low_pick_one = candidate[1] & (!candidate[0] | earlier_1_0);
    high_pick_three = candidate[3] & (!candidate[2] | earlier_3_2);

    case ({high_pick_three, low_pick_one})
      2'b00: high_earlier = earlier_2_0;
      2'b01: high_earlier = earlier_2_1;
      2'b10: high_earlier = earlier_3_0;
      default: high_earlier = earlier_3_1;
    endcase

    pick_high = high_ready & (!low_ready | high_earlier);
    start = room & (low_ready | high_ready);
    bank_remove[0] = start & !pick_high & !low_pick_one;
    bank_remove[1] = start & !pick_high & low_pick_one;
    bank_remove[2] = start & pick_high & !high_pick_three;
    bank_remove[3] = start & pick_high & high_pick_three;
  end

  // Select the migrating head
  always_comb begin
    chosen_deadline = '0;
    chosen_late = 1'b0;
    chosen_order = '0;
    chosen_flow = '0;
    chosen_len = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_deadline = chosen_deadline | ({TIME_BITS{bank_remove[b]}} & head_deadline[b]);
      chosen_late = chosen_late | (bank_remove[b] & head_late[b]);
      chosen_order = chosen_order | ({LATE_ORDER_BITS{bank_remove[b]}} & head_order[b]);
      chosen_flow = chosen_flow | ({PORT_FLOW_BITS{bank_remove[b]}} & head_flow[b]);
      chosen_len = chosen_len | ({LENGTH_BITS{bank_remove[b]}} & head_len[b]);
    end
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    tsched_esort_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .now_next        (now_next),
      .late_limit_next (late_limit_next),
      .late_order      (late_order),
      .insert_valid    (bank_insert[b]),
      .insert_eligible (insert_eligible),
      .insert_eligible_next (insert_eligible_next),
      .insert_key      (insert_key),
      .insert_deadline (insert_deadline),
      .insert_flow     (insert_flow),
      .insert_len      (insert_len),
      .remove          (bank_remove[b]),
      .head_ready      (head_ready[b]),
      .head_key        (head_key[b]),
      .head_deadline   (head_deadline[b]),
      .head_late       (head_late[b]),
      .head_order      (head_order[b]),
      .turning_late    (bank_turning[b]),
      .head_flow       (head_flow[b]),
      .head_len        (head_len[b]),
      .occupied        (occupied[b])
    );
  end

  // Load the migration register
  always_ff @(posedge clk) begin
    if (start) begin
      migrate_deadline <= chosen_deadline;
      migrate_late <= chosen_late;
      migrate_order <= chosen_order;
      migrate_flow <= chosen_flow;
      migrate_len <= chosen_len;
    end
  end

  // Count entries and pulse events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrate_valid <= 1'b0;
      inserted <= 1'b0;
      dropped <= 1'b0;
      count <= '0;
    end else begin
      migrate_valid <= start;
      inserted <= accept;
      dropped <= refuse;
      count <= count + {5'd0, accept} - {5'd0, start};
    end
  end

  // Return a credit per migrated entry
  assign credit = migrate_valid;

endmodule
