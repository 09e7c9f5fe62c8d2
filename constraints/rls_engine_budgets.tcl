# rls_engine port budgets by group

# Each row gives a group, its direction, the share of the period that the top
# takes outside the partition in the func and in the shift mode (percent), the
# hold term in ps, and its port patterns. A dash marks a mode that does not time
# the group. scan_in and scan_out carry nothing while scan_en is low, so the func
# mode cuts them. Patterns of one group may overlap (rt_err* holds rt_err_valid),
# those of two groups must not.
#
# The hold term of an input is the earliest change that the top promises after
# the partition's mean clock arrival. That of an output is how long after it the
# partition keeps the old value, which its own sign-off checks at FF as an
# output hold requirement. The returns and the scan outputs guarantee 60 ps at
# FF, and the top pads its side of these paths only beyond that. With a term of
# 45 ps the partition's own sign-off found them changing 108 ps or more after
# the mean at FF, 55 ps beyond what it checks. The reset has no stage and gets 70% outside in the
# func mode. It goes straight to one register inside, and its haul from the
# south strip to the top row left 7 ps at 60%. scan_en is held in both sign-off
# modes and only the flow's SDC and the views time it on the core clock, where
# the top gets 40%. It reaches the SE pins of the SRAM clock gates, which are
# clocked from high in the tree, about 300 ps before the registers' mean at SS,
# and at 60% those pins missed by up to 92 ps at 1 GHz.
set port_budgets {
  bc       in   60  60  0   {bc_valid bc_addr* bc_x* bc_ref* bc_train}
  cfg      in   60  60  0   {cfg_lambda* cfg_lambda_inv* cfg_delta* cfg_init}
  rst      in   70  60  0   {rst_n}
  rt       out  60  60  60  {rt_valid rt_y* rt_err_valid rt_err* rt_wb_done rt_init_done}
  scan_en  in   40  60  0   {scan_en}
  scan_in  in   -   60  0   {scan_in*}
  scan_out out  -   60  60  {scan_out*}
}

# Hold terms at SS, where they differ from the table
# Every term is promised at every corner. At SS the returns and scan outputs
# change about twice as late as at FF, and they promise 100 ps there. With the
# FF term at SS as well, the top needed more padding for SS than for FF.
set slow_hold_terms {rt 100 scan_out 100}

# A session of the slow corner alone: a sign-off or hand-off run of it
proc slow_session {} {
  foreach name {SIGNOFF_ROLE HANDOFF_CORNER} {
    if {[info exists ::env($name)] && $::env($name) eq "slow"} {
      return 1
    }
  }
  return 0
}
