# Trial change: a record that carries the event mismatch flag is not matched.
# The output register takes the record register's bits, so the new data input of lnk_data[4] (matched) is
# its old one ANDed with the inverse of lnk_data[1]'s (the mismatch flag). The record register's own
# matched input has too little slack at 833 ps to pass two spares.
cell trial_matched_inv inv  A=@u_link_out.lnk_data\[4\]$_SDFF_PP0_/D Y=eco_trial_matched_n
cell trial_matched_nor nor2 A=eco_trial_matched_n B=@u_link_out.lnk_data\[1\]$_SDFF_PP0_/D Y=eco_trial_matched
move u_link_out.lnk_data\[4\]$_SDFF_PP0_/D eco_trial_matched
# A spare flip-flop takes the new matched term on the clock of the register it feeds. It has no load of its
# own: it puts one more sink on that register's leaf, as a fix that needs a flip-flop would.
cell trial_matched_copy dff D=eco_trial_matched CLK=@u_link_out.lnk_data\[4\]$_SDFF_PP0_/CLK QN=eco_trial_matched_copy_n
