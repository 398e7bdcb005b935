// Residual cut as a window compare against r*WGT <= RCUT, over the whole range
module tb_match_cut import match_pkg::*;;

  localparam int T_LOW  = -2048;
  localparam int T_HIGH = 3071;
  localparam int T_MAX  = 20478;
  localparam int T_SAT  = 2**TEXP_W - 1;

  int errors = 0;
  longint points = 0;
  int radius_error = 0;

  function automatic int residual(input int T, input int t);
    int r = T > t ? T - t : t - T;
    return r > 4095 ? 4095 : r;
  endfunction

  // the lane as the engine forms it, with t[h] saturated as the extrapolator does
  function automatic bit lane(input int T, input int t, input logic [11:0] radius);
    logic signed [14:0] reach, offset;
    reach  = window_reach(13'(T), radius);
    offset = window_offset(reach, TEXP_W'(t > T_SAT ? T_SAT : t));
    return window_open(radius) || window_hit(offset, {radius, 1'b0});
  endfunction

  task automatic check(input int T, input int t, input int weight, input int rcut,
                       input logic [11:0] radius);
    bit want, got;
    if (t < 0 || t > T_MAX) return;
    want = residual(T, t) * weight <= rcut;
    got  = lane(T, t, radius);
    points++;
    if (got != want) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: T %0d t %0d weight %0d rcut %0d radius %0d: window %0d, product %0d",
                 T, t, weight, rcut, radius, got, want);
    end
  endtask

  initial begin
    int cuts [$];
    void'($value$plusargs("radius_error=%d", radius_error));
    cuts = '{0, 1, 2, 5, 29, 30, 179, 180, 181, 1000, 4094, 4095};
    for (int k = 0; k < 2; k++) cuts.push_back($urandom_range(4095));

    foreach (cuts[c]) begin
      for (int weight = 0; weight < 8; weight++) begin
        automatic int rcut = cuts[c];
        automatic logic [11:0] radius = cut_radius(3'(weight), 12'(rcut));
        automatic int R = int'(radius);

        // the radius is the largest residual that passes
        if (R * weight > rcut || (R < 4095 && (R + 1) * weight <= rcut)) begin
          errors++;
          $display("ERROR: weight %0d rcut %0d: radius %0d", weight, rcut, R);
        end
        radius = 12'(R + radius_error);

        // every arrival time, hit times at the window edges, at the clamp and
        // at the saturation, and every 1021st hit time across the range
        for (int T = T_LOW; T <= T_HIGH; T++) begin
          for (int e = -2; e <= 2; e++) begin
            check(T, T - R + e, weight, rcut, radius);
            check(T, T + R + e, weight, rcut, radius);
            check(T, T + 4095 + e, weight, rcut, radius);
            check(T, T - 4095 + e, weight, rcut, radius);
            check(T, T_SAT + e, weight, rcut, radius);
          end
          check(T, T_MAX, weight, rcut, radius);
          for (int t = (T + 4096) % 1021; t <= T_MAX; t += 1021) check(T, t, weight, rcut, radius);
        end
      end
    end

    $display("cut: %0d points, %0d cuts, weights 0 to 7, %0d errors", points, cuts.size(), errors);
    if (errors != 0 || points == 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
