# Keep the engines as modules. Parameters rename a module to
# $paramod\NAME\PARAMETER=VALUE, so each is matched by pattern as well.
foreach module {trk_hog trk_fft trk_bank_read trk_corr trk_recip trk_peak trk_scale trk_update trk_seq trk_result trk_regs} {
  setattr -mod -set keep_hierarchy 1 $module "\$paramod?$module?*"
}

# No FSM recoding. The sign-off proof against the RTL matches registers by
# name, and state registers recoded by synthesis (u_hog.state among them) had no partner.
setattr -set fsm_encoding {"none"} w:*
