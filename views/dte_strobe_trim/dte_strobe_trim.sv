module dte_strobe_trim (
  input  logic       strobe_in,
  input  logic [4:0] code,
  output logic       strobe_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // the output follows the tap that the code selects now, so a code change under a pulse can split it, as in
  // the cell itself
  longint edge_time[$];
  logic edge_value[$];
  logic value_before = 1'b0;

  initial strobe_out = 1'b0;

  // $realtime is read into a variable first, since Verilator truncates it to whole units inside a wider expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint delay_ps(logic [4:0] tap);
    if ($isunknown(tap)) begin
      return 444;
    end
    return 124 + 20 * longint'(tap);
  endfunction

  function automatic logic input_at(longint time_ps);
    logic value;
    value = value_before;
    for (int i = 0; i < edge_time.size(); i++) begin
      if (edge_time[i] <= time_ps) begin
        value = edge_value[i];
      end
    end
    return value;
  endfunction

  task automatic follow_at(longint time_ps);
    #(real'(time_ps - now_ps()) / 1000.0);
    strobe_out = input_at(now_ps() - delay_ps(code));
  endtask

  always @(strobe_in) begin
    while (edge_time.size() > 0 && edge_time[0] < now_ps() - 2000) begin
      value_before = edge_value[0];
      void'(edge_time.pop_front());
      void'(edge_value.pop_front());
    end
    edge_time.push_back(now_ps());
    edge_value.push_back(strobe_in);
    fork
      follow_at(now_ps() + delay_ps(code));
    join_none
  end

  always @(code) begin
    strobe_out = input_at(now_ps() - delay_ps(code));
    for (int i = 0; i < edge_time.size(); i++) begin
      if (edge_time[i] + delay_ps(code) > now_ps()) begin
        automatic longint arrival = edge_time[i] + delay_ps(code);
        fork
          follow_at(arrival);
        join_none
      end
    end
  end

endmodule
