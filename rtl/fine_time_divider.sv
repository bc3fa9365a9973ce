module fine_time_divider (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [16:0]       magnitude,
  input  logic [17:0]       divisor,
  input  logic              negative,
  output logic signed [7:0] fine_time
);

  // restoring division of 128*|N| by D, one quotient bit a cycle
  logic [17:0] remainder;
  logic [6:0]  quotient;
  logic [17:0] divisor_q;
  logic        negative_q;
  logic        clamp;
  logic [2:0]  count;
  logic        busy;

  logic [18:0] shifted;
  logic [18:0] difference;
  logic        fits;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor_q};
  assign fits = ~difference[18];

  // clocked from the start to the last quotient bit
  logic divide_clk;

  clock_gate u_divide_gate (
    .clk    (clk),
    .en     (!rst_n || start || busy),
    .test_en(scan_en),
    .gclk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
      divisor_q <= '0;
      negative_q <= 1'b0;
      clamp <= 1'b0;
      count <= '0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        remainder <= {1'b0, magnitude};
        divisor_q <= divisor;
        negative_q <= negative;
        clamp <= {1'b0, magnitude} >= divisor;
        quotient <= '0;
        count <= '0;
        busy <= divisor != '0;
      end else if (busy) begin
        if (fits) begin
          remainder <= difference[17:0];
        end else begin
          remainder <= shifted[17:0];
        end
        quotient <= {quotient[5:0], fits};
        count <= count + 3'd1;
        if (count == 3'd6) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // |N| >= D puts the quotient at 128 or more, which clamps
  always_comb begin
    if (divisor_q == '0) begin
      fine_time = '0;
    end else if (clamp) begin
      fine_time = negative_q ? -8'sd128 : 8'sd127;
    end else if (negative_q) begin
      fine_time = -signed'({1'b0, quotient});
    end else begin
      fine_time = signed'({1'b0, quotient});
    end
  end

endmodule
