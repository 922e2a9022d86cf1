// Flow-state validity counts

module tsched_flow_valid
  import tsched_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic [1:0] now_quarter,
  input  logic [8:0] read_flow,
  output logic       read_valid,
  input  logic       update,
  input  logic [8:0] update_flow,
  input  logic [1:0] update_quarter
);

  localparam int GROUPS = 16;
  localparam int GROUP_FLOWS = PORT_FLOWS / GROUPS;
  localparam int GROUP_BITS = GROUP_FLOWS * VALID_COUNT_BITS;

  logic [1:0] last_quarter;
  logic       quarter_change;
  logic [1:0] quarter_distance;
  logic [2:0] update_count;
  logic [PORT_FLOWS*VALID_COUNT_BITS-1:0] counts;
  logic [2:0] read_count;

  // Detect a quarter boundary of now
  always_ff @(posedge clk) begin
    last_quarter <= now_quarter;
  end

  assign quarter_change = now_quarter != last_quarter;

  // Count of an updated flow, from the quarter of its stored time
  assign quarter_distance = update_quarter - now_quarter + 2'd1;
  assign update_count = {1'b0, quarter_distance} + 3'd1;

  // Hold each group on its own gated clock
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                  group_enable;
    logic                  group_clk;
    logic [GROUP_BITS-1:0] group_count;
    logic [GROUP_BITS-1:0] group_next;

    assign group_enable = !rst_n || quarter_change || (update && update_flow[8:5] == group);

    tsched_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    // Apply update, decrement or hold
    for (genvar flow = 0; flow < GROUP_FLOWS; flow++) begin : g_flow
      logic [2:0] count;

      assign count = group_count[flow*VALID_COUNT_BITS +: VALID_COUNT_BITS];

      always_comb begin
        if (update && update_flow == 9'(group * GROUP_FLOWS + flow))
          group_next[flow*VALID_COUNT_BITS +: VALID_COUNT_BITS] = update_count;
        else if (quarter_change && count != 3'd0)
          group_next[flow*VALID_COUNT_BITS +: VALID_COUNT_BITS] = count - 3'd1;
        else
          group_next[flow*VALID_COUNT_BITS +: VALID_COUNT_BITS] = count;
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n)
        group_count <= '0;
      else
        group_count <= group_next;
    end

    assign counts[group*GROUP_BITS +: GROUP_BITS] = group_count;
  end

  // Report the validity after the coming edge, with its decrement. An update at that same
  // edge is not seen here, so the eligibility unit covers it with its bypass.
  assign read_count = counts[read_flow*VALID_COUNT_BITS +: VALID_COUNT_BITS];
  assign read_valid = read_count[2] || read_count[1] || (read_count[0] && !quarter_change);

endmodule
