# CLOCK SWITCH ECO
set switch(fanout_limit) 8              ;# the cells' fanout limit, which binds the clock nets too

# the ten memories' wrappers, memory 0 first: it answers for all ten
set switch(memories) {
  {g_queue\[0\].u_queue.u_sram.g_link_a} {g_queue\[1\].u_queue.u_sram.g_link_a}
  {g_queue\[2\].u_queue.u_sram.g_link_a} {g_queue\[3\].u_queue.u_sram.g_link_a}
  {g_queue\[4\].u_queue.u_sram.g_link_a} {g_queue\[5\].u_queue.u_sram.g_link_a}
  {g_queue\[6\].u_queue.u_sram.g_link_a} {g_queue\[7\].u_queue.u_sram.g_link_a}
  {u_output_fifo.u_bank0.g_link_b} {u_output_fifo.u_bank1.g_link_b}
}

# the link request's branches
set switch(groups) {
  west {{g_queue\[0\].u_queue.u_sram.g_link_a} {g_queue\[1\].u_queue.u_sram.g_link_a}
        {g_queue\[2\].u_queue.u_sram.g_link_a} {g_queue\[3\].u_queue.u_sram.g_link_a}}
  south_west {{g_queue\[4\].u_queue.u_sram.g_link_a} {g_queue\[5\].u_queue.u_sram.g_link_a}}
  south_east {{g_queue\[6\].u_queue.u_sram.g_link_a} {g_queue\[7\].u_queue.u_sram.g_link_a}}
  centre {{u_output_fifo.u_bank0.g_link_b} {u_output_fifo.u_bank1.g_link_b}}
}

# BIST controller
set switch(request_register) {u_mbist.u_request_sync.stage\[1\]$_DFF_PN0_}
set switch(select_register) {u_mbist.bist_clock_select$_DFFE_PN0P_}
set switch(hold_register) {u_mbist.bist_hold$_DFFE_PN0P_}
set switch(active_register) {u_mbist.bist_active$_DFFE_PN0P_}

# where the hit path's hold now comes from the new register
set switch(hit_hold_pins) {{u_bist_active_sync.stage\[0\]$_DFF_PN0_/D}}
set switch(core_reset_registers) {u_core_reset.*}

# clock nets the new flops may join: leaves of the core clock's trunk taps,
# which no clock gate stands before, and the link clock's leaves
set switch(core_leaves) {clknet_leaf_*_clock_tap_*}
set switch(link_leaves) {clknet_leaf_*__00811_}
