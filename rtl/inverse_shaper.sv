module inverse_shaper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_window_first,
  input  logic signed [15:0] in_x,
  input  logic [15:0]        s1_zero_c,
  input  logic [4:0]         s1_zero_k,
  input  logic [15:0]        s1_pole_c,
  input  logic [4:0]         s1_pole_k,
  input  logic [15:0]        s2_zero_c,
  input  logic [4:0]         s2_zero_k,
  input  logic [15:0]        s2_pole_c,
  input  logic [4:0]         s2_pole_k,
  output logic               out_valid,
  output logic signed [15:0] out_y,
  output logic               out_saturated
);

  // shift codes above 24 act as 24
  function automatic logic [4:0] limited(input logic [4:0] code);
    return (code > 5'd24) ? 5'd24 : code;
  endfunction

  // the active set changes only at the first sample of a window or while the
  // channel is in reset, so the set registers load with that sample alone; a
  // set switched at any other time would reach the sections a window late
  logic        set_taken;
  logic [2:0]  window_flight;
  logic [25:0] first_set;
  logic [41:0] second_set;
  logic [41:0] second_set_taken;
  logic [41:0] second_set_used;
  logic [25:0] second_set_held;

  assign set_taken = in_valid && in_window_first;
  assign second_set = {s2_zero_c, s2_zero_k, s2_pole_c, s2_pole_k};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_flight <= '0;
    end else begin
      window_flight <= {window_flight[1:0], set_taken};
    end
  end

  // sets at the shaper input
  logic taken_clk;

  clock_gate u_taken_gate (
    .clk    (clk),
    .en     (!rst_n || set_taken),
    .test_en(scan_en),
    .gclk   (taken_clk)
  );

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_set <= '0;
      second_set_taken <= '0;
    end else if (set_taken) begin
      first_set <= {s1_pole_c, limited(s1_zero_k), limited(s1_pole_k)};
      second_set_taken <= second_set;
    end
  end

  // second set at the input of the second section
  logic used_clk;

  clock_gate u_used_gate (
    .clk    (clk),
    .en     (!rst_n || window_flight[1]),
    .test_en(scan_en),
    .gclk   (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_set_used <= '0;
    end else if (window_flight[1]) begin
      second_set_used <= second_set_taken;
    end
  end

  // second set inside the second section
  logic held_clk;

  clock_gate u_held_gate (
    .clk    (clk),
    .en     (!rst_n || window_flight[2]),
    .test_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_set_held <= '0;
    end else if (window_flight[2]) begin
      second_set_held <= {second_set_used[20:5], limited(second_set_used[25:21]), limited(second_set_used[4:0])};
    end
  end

  // sections
  logic               first_valid;
  logic signed [15:0] first_y;
  logic               first_saturated;
  logic               second_saturated;

  recursive_section u_section1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_x         (in_x),
    .zero_c       (s1_zero_c),
    .set_zero_k   (first_set[9:5]),
    .set_pole_c   (first_set[25:10]),
    .set_pole_k   (first_set[4:0]),
    .out_valid    (first_valid),
    .out_y        (first_y),
    .out_saturated(first_saturated)
  );

  recursive_section u_section2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (first_valid),
    .in_x         (first_y),
    .zero_c       (second_set_used[41:26]),
    .set_zero_k   (second_set_held[9:5]),
    .set_pole_c   (second_set_held[25:10]),
    .set_pole_k   (second_set_held[4:0]),
    .out_valid    (out_valid),
    .out_y        (out_y),
    .out_saturated(second_saturated)
  );

  // first-section flag delayed to its sample's output
  logic [2:0] saturated_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_delay <= '0;
    end else begin
      saturated_delay <= {saturated_delay[1:0], first_valid & first_saturated};
    end
  end

  assign out_saturated = second_saturated | saturated_delay[2];

endmodule
