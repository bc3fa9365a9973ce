module inverse_shaper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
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
    .zero_k       (s1_zero_k),
    .pole_c       (s1_pole_c),
    .pole_k       (s1_pole_k),
    .out_valid    (first_valid),
    .out_y        (first_y),
    .out_saturated(first_saturated)
  );

  // the second set is held until its sample leaves the first section three
  // cycles later, and two registers suffice with samples two cycles apart
  logic [41:0] second_set;
  logic [41:0] second_set_taken;
  logic [41:0] second_set_used;
  logic [1:0]  in_flight;

  assign second_set = {s2_zero_c, s2_zero_k, s2_pole_c, s2_pole_k};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_set_taken <= '0;
      second_set_used <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[0], in_valid};
      if (in_valid) begin
        second_set_taken <= second_set;
      end
      if (in_flight[1]) begin
        second_set_used <= second_set_taken;
      end
    end
  end

  recursive_section u_section2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (first_valid),
    .in_x         (first_y),
    .zero_c       (second_set_used[41:26]),
    .zero_k       (second_set_used[25:21]),
    .pole_c       (second_set_used[20:5]),
    .pole_k       (second_set_used[4:0]),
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
