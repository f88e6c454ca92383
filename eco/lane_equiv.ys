# ------------------------------------------------------------------------------
# lane_equiv.ys : ECO lane against the base lane, outside the rounding path
# ------------------------------------------------------------------------------

# The ECO revision changes only the data of bits 14 to 17 of the stage-4
# component registers. Those registers and the rounding stage behind them are
# hidden on both sides, and the lane's rounded outputs are no longer ports, so
# that what is left, every other register and output of the lane, is paired
# and proved equal. The proof looks seven cycles back, past the lane's five
# stages. The clock gate cell is a black box on both sides, so each gated
# register pairs with its twin behind the same gate.

read_verilog -lib <<EOT
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOT
read_slang gold/pcv_clock_gate.sv gold/pcv_round.sv gold/pcv_bfly.sv --top pcv_bfly
proc
flatten
rename -hide w:u_round.* w:x0_s4 w:x1_s4
delete -port w:out_x0 w:out_x1 w:out_sat w:out_max
rename pcv_bfly gold
design -save gold

design -reset
read_verilog -lib <<EOT
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOT
read_slang gate/pcv_clock_gate.sv gate/pcv_round.sv gate/pcv_bfly.sv --top pcv_bfly
proc
flatten
rename -hide w:u_round.* w:x0_s4 w:x1_s4
delete -port w:out_x0 w:out_x1 w:out_sat w:out_max
rename pcv_bfly gate
design -save gate

design -reset
design -copy-from gold gold
design -copy-from gate gate
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 7
equiv_induct -seq 7
equiv_status -assert
