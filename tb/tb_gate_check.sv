`timescale 1ns/1ps

// bound into every kit clock gate of the design
module gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  always @(negedge CLK) begin
    if (tb_volturno_prs.checks_on) begin
      if (SE !== (tb_volturno_prs.scan_en | tb_volturno_prs.test_mode))
        tb_volturno_prs.fail($sformatf("%m: test enable %b with scan_en %b and test_mode %b", SE,
                                       tb_volturno_prs.scan_en, tb_volturno_prs.test_mode));
      if (tb_volturno_prs.idle_window && ENA !== 1'b0)
        tb_volturno_prs.fail($sformatf("%m: gate enabled with every port idle and no patch"));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .SE(SE));
