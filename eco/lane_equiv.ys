# ------------------------------------------------------------------------------
# lane_equiv.ys : ECO lane with the base rounding against the base lane
# ------------------------------------------------------------------------------

# Names of the rounding stage and of its stage-4 registers are hidden on both
# sides, so that they are not paired. The lane outputs and every other
# register are paired, and the proof looks seven cycles back, past the
# lane's five stages.

read_slang gold/pcv_round.sv gold/pcv_bfly.sv --top pcv_bfly
proc
flatten
rename -hide w:u_round.* w:x0_s4 w:x1_s4
rename pcv_bfly gold
design -save gold

design -reset
read_slang gate/pcv_round.sv gate/pcv_bfly.sv --top pcv_bfly
proc
flatten
rename -hide w:u_round.* w:x0_s4 w:x1_s4 w:x0_bit14 w:x1_bit14 w:sticky w:forward_s4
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
