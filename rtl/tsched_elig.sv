// Eligibility unit

module tsched_elig
  import tsched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [19:0] now,
  input  logic        req_valid,
  input  logic [8:0]  req_flow,
  input  logic [13:0] req_len,
  input  logic [19:0] req_arrival,
  input  logic [27:0] req_rate,
  input  logic [17:0] req_bound,
  output logic        insert_valid,
  output logic [19:0] insert_key,
  output logic [19:0] insert_deadline,
  output logic [8:0]  insert_flow,
  output logic [13:0] insert_len,
  output logic        saturated,
  output logic        window
);

  localparam logic [35:0] INCREMENT_LIMIT = {18'h3ffff, 18'h00000};
  localparam logic [19:0] WINDOW_LAST = 20'h3ffff;

  // Stage 0: input register
  logic        stage0_valid;
  logic [8:0]  stage0_flow;
  logic [13:0] stage0_len;
  logic [19:0] stage0_arrival;
  logic [27:0] stage0_rate;
  logic [17:0] stage0_bound;

  // Stage 1: state read and partial products
  logic        stage1_valid;
  logic [8:0]  stage1_flow;
  logic [13:0] stage1_len;
  logic [19:0] stage1_arrival;
  logic [17:0] stage1_bound;
  logic [34:0] stage1_product_low;
  logic [34:0] stage1_product_high;
  logic [3:0]  stage1_ram_select;
  logic        stage1_state_valid;
  logic        stage1_bypass_near;
  logic        stage1_bypass_far;
  logic [37:0] stage1_bypass_state;

  // Stage 2: eligible time and increment
  logic        stage2_valid;
  logic [8:0]  stage2_flow;
  logic [13:0] stage2_len;
  logic [17:0] stage2_bound;
  logic [37:0] stage2_eligible;
  logic [35:0] stage2_increment;
  logic        stage2_saturated;
  logic        stage2_window;

  // Stage 3: insertion request and write-back
  logic        stage3_valid;
  logic [8:0]  stage3_flow;
  logic [13:0] stage3_len;
  logic [19:0] stage3_key;
  logic [19:0] stage3_deadline;
  logic [37:0] stage3_state;
  logic        stage3_saturated;
  logic        stage3_window;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage0_valid <= 1'b0;
    else
      stage0_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    stage0_flow <= req_flow;
    stage0_len <= req_len;
    stage0_arrival <= req_arrival;
    stage0_rate <= req_rate;
    stage0_bound <= req_bound;
  end

  // Read the addressed flow-state SRAM
  logic [3:0]   read_enable;
  logic [3:0]   write_enable;
  logic [255:0] ram_data;

  for (genvar ram = 0; ram < STATE_RAMS; ram++) begin : g_state
    assign read_enable[ram] = stage0_valid && stage0_flow[8:7] == 2'(ram);
    assign write_enable[ram] = stage3_valid && stage3_flow[8:7] == 2'(ram);
  end

  tsched_state_ram u_state0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[0 +: 64]),
    .write_enable  (write_enable[0]),
    .write_address (stage3_flow[6:0]),
    .write_data    ({26'd0, stage3_state})
  );

  tsched_state_ram u_state1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[64 +: 64]),
    .write_enable  (write_enable[1]),
    .write_address (stage3_flow[6:0]),
    .write_data    ({26'd0, stage3_state})
  );

  tsched_state_ram u_state2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[128 +: 64]),
    .write_enable  (write_enable[2]),
    .write_address (stage3_flow[6:0]),
    .write_data    ({26'd0, stage3_state})
  );

  tsched_state_ram u_state3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[192 +: 64]),
    .write_enable  (write_enable[3]),
    .write_address (stage3_flow[6:0]),
    .write_data    ({26'd0, stage3_state})
  );

  // Read the validity count
  logic read_state_valid;

  tsched_flow_valid u_valid (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .now_quarter    (now[19:18]),
    .read_flow      (stage0_flow),
    .read_valid     (read_state_valid),
    .update         (stage3_valid),
    .update_flow    (stage3_flow),
    .update_quarter (stage3_state[37:36])
  );

  // Form partial products of length and inverse rate
  logic [34:0] product_low;
  logic [34:0] product_high;

  assign product_low = {28'd0, stage0_len[6:0]} * {7'd0, stage0_rate};
  assign product_high = {28'd0, stage0_len[13:7]} * {7'd0, stage0_rate};

  // Find earlier requests of the same flow still in the pipeline
  logic        match_near;
  logic        match_middle;
  logic        match_far;
  logic [37:0] next_state;

  assign match_near = stage1_valid && stage1_flow == stage0_flow;
  assign match_middle = stage2_valid && stage2_flow == stage0_flow;
  assign match_far = stage3_valid && stage3_flow == stage0_flow;

  // The nearest earlier request is taken from the stage 2 adder one cycle later, since its
  // result is not registered yet. The two older ones are captured here: the one in stage 3
  // writes its SRAM word at the same edge as this read, which returns the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bypass_near <= 1'b0;
      stage1_bypass_far <= 1'b0;
      stage1_ram_select <= 4'd0;
    end
    else begin
      stage1_valid <= stage0_valid;
      stage1_bypass_near <= stage0_valid && match_near;
      stage1_bypass_far <= stage0_valid && !match_near && (match_middle || match_far);
      stage1_ram_select <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage1_flow <= stage0_flow;
    stage1_len <= stage0_len;
    stage1_arrival <= stage0_arrival;
    stage1_bound <= stage0_bound;
    stage1_product_low <= product_low;
    stage1_product_high <= product_high;
    stage1_state_valid <= read_state_valid;
    if (match_middle)
      stage1_bypass_state <= next_state;
    else
      stage1_bypass_state <= stage3_state;
  end

  // Select the stored state or a bypassed one
  logic [37:0] ram_state;
  logic [37:0] previous_state;
  logic        previous_valid;

  always_comb begin
    ram_state = '0;
    for (int ram = 0; ram < STATE_RAMS; ram++) begin
      if (stage1_ram_select[ram])
        ram_state = ram_state | ram_data[ram*64 +: 38];
    end
  end

  always_comb begin
    if (stage1_bypass_near)
      previous_state = next_state;
    else if (stage1_bypass_far)
      previous_state = stage1_bypass_state;
    else
      previous_state = ram_state;
  end

  assign previous_valid = stage1_state_valid || stage1_bypass_near || stage1_bypass_far;

  // Compare arrival with the stored next-eligible time
  logic [37:0] arrival_state;
  logic [37:0] arrival_difference;
  logic [19:0] state_lead;
  logic        take_state;
  logic        clamp;
  logic [37:0] eligible;

  assign arrival_state = {stage1_arrival, 18'd0};
  assign arrival_difference = arrival_state - previous_state;
  assign state_lead = previous_state[37:18] - stage1_arrival;
  assign take_state = previous_valid && arrival_difference[37];
  assign clamp = take_state && state_lead[19:18] != 2'd0;

  // Limit a stored time that lies beyond the compare window
  always_comb begin
    if (clamp)
      eligible = {stage1_arrival + WINDOW_LAST, 18'd0};
    else if (take_state)
      eligible = previous_state;
    else
      eligible = arrival_state;
  end

  // Sum the partial products and saturate
  logic [41:0] product;
  logic        product_saturated;
  logic [35:0] increment;

  assign product = {7'd0, stage1_product_low} + {stage1_product_high, 7'd0};
  assign product_saturated = product[41:36] != 6'd0;
  assign increment = product_saturated ? INCREMENT_LIMIT : product[35:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_saturated <= 1'b0;
      stage2_window <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_saturated <= stage1_valid && product_saturated;
      stage2_window <= stage1_valid && clamp;
    end
  end

  always_ff @(posedge clk) begin
    stage2_flow <= stage1_flow;
    stage2_len <= stage1_len;
    stage2_bound <= stage1_bound;
    stage2_eligible <= eligible;
    stage2_increment <= increment;
  end

  // Add the increment, round the key up and add the bound
  logic        round_up;
  logic [19:0] key;
  logic [19:0] deadline;

  assign next_state = stage2_eligible + {2'd0, stage2_increment};
  assign round_up = stage2_eligible[17:0] != 18'd0;
  assign key = stage2_eligible[37:18] + {19'd0, round_up};
  assign deadline = stage2_eligible[37:18] + {2'd0, stage2_bound} + {19'd0, round_up};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_saturated <= 1'b0;
      stage3_window <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
      stage3_saturated <= stage2_saturated;
      stage3_window <= stage2_window;
    end
  end

  always_ff @(posedge clk) begin
    stage3_flow <= stage2_flow;
    stage3_len <= stage2_len;
    stage3_key <= key;
    stage3_deadline <= deadline;
    stage3_state <= next_state;
  end

  // Present the insertion request
  assign insert_valid = stage3_valid;
  assign insert_key = stage3_key;
  assign insert_deadline = stage3_deadline;
  assign insert_flow = stage3_flow;
  assign insert_len = stage3_len;
  assign saturated = stage3_saturated;
  assign window = stage3_window;

endmodule
