`timescale 1ns / 1ps

module same_edge_tb;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;
  logic data = 1'b0;
  logic enable = 1'b1;

  // clock root as synthesis builds the scan clock mux
  wire root;
  AO22x1_ASAP7_75t_R u_mux (.Y(root), .A1(scan_mode), .A2(1'b0), .B1(~scan_mode), .B2(clk));

  // a gated branch and a branch of eight buffers
  wire gated;
  ICGx2_ASAP7_75t_R u_gate (.GCLK(gated), .ENA(enable), .SE(1'b0), .CLK(root));

  wire [8:0] tree;
  assign tree[0] = root;
  for (genvar i = 0; i < 8; i++) begin : g_tree
    BUFx2_ASAP7_75t_R u_buffer (.Y(tree[i + 1]), .A(tree[i]));
  end

  // one launch flop and a capture flop on each branch
  wire launch_n;
  wire [3:0] capture_n;
  SDFHx1_ASAP7_75t_R u_launch (.QN(launch_n), .D(data), .SE(1'b0), .SI(1'b0), .CLK(root));
  SDFHx1_ASAP7_75t_R u_root (.QN(capture_n[0]), .D(launch_n), .SE(1'b0), .SI(1'b0), .CLK(root));
  SDFHx1_ASAP7_75t_R u_gated (.QN(capture_n[1]), .D(launch_n), .SE(1'b0), .SI(1'b0), .CLK(gated));
  SDFHx1_ASAP7_75t_R u_deep (.QN(capture_n[2]), .D(launch_n), .SE(1'b0), .SI(1'b0), .CLK(tree[8]));
  DFFHQNx1_ASAP7_75t_R u_plain (.QN(capture_n[3]), .D(launch_n), .CLK(root));

  int errors = 0;

  initial begin
    logic launched;
    repeat (2) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    for (int step = 0; step < 8; step++) begin
      data = step[0] ^ step[1];
      #1;
      launched = launch_n;
      clk = 1'b1;
      #0.1;
      for (int i = 0; i < 4; i++) begin
        if (capture_n[i] !== ~launched) begin
          $display("same edge: capture %0d took %b at edge %0d, the value launched on that edge", i, ~capture_n[i], step);
          errors++;
        end
      end
      #0.9 clk = 1'b0;
    end
    if (errors == 0) begin
      $display("same edge: PASS");
    end else begin
      $error("same edge: FAIL, %0d captures", errors);
    end
    $finish;
  end

endmodule
