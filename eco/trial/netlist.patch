# Trial change: a record that carries the event mismatch flag is not matched.
# record_q[4] registers the matched flag and record_q[1] the mismatch flag, so the new data input of
# record_q[4] is its old one ANDed with the inverse of record_q[1]'s.
cell trial_matched_inv inv  A=@u_link_out.record_q\[4\]$_SDFF_PP0_/D Y=eco_trial_matched_n
cell trial_matched_nor nor2 A=eco_trial_matched_n B=@u_link_out.record_q\[1\]$_DFF_P_/D Y=eco_trial_matched
move u_link_out.record_q\[4\]$_SDFF_PP0_/D eco_trial_matched
