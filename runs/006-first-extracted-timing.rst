First extracted timing
======================

The routed database of the fresh-checkout ``make ci`` run at c052599 was
finished (fill, final database) and given to the sign-off command's timing
checks alone (``--only slack,electrical,clocks``), which extract the
parasitics and time both modes at the slow, typical and fast corners, one
corner a session. No GDS was written and no other sign-off check was run.

::

    fail setup/func/slow_1p08V_125C: -0.71811 ns, g_emit_lane[2].s2_order[5]
         to g_emit_lane[0].vertex_words[0].word[3]; 2287 of 73646 endpoints
    fail recovery/func/slow_1p08V_125C: -0.45299 ns, u_core_reset.release_n
         to u_triangle_output.skid_valid RESET_B; 3 endpoints
    fail hold/shift/slow_1p08V_125C: -3.176 ns, u_table_fifo.wr_gray[1]
         to g_sync[1].wr_to_rd.meta; 144 endpoints
    fail removal/shift/slow_1p08V_125C: -3.0353 ns, rst_reg_n
         to u_table_rd_reset.meta RESET_B; 20 endpoints
    fail capacitance/func/slow_1p08V_125C: 2 pins over, load_slew309618/X
         323.2 fF (at most 300)

================================  ===================  ==================
figure                            layout estimate      extracted
================================  ===================  ==================
setup, func, slow                 -1.225 ns            -0.718 ns
hold, func, slow / typical / fast +0.047 ns (slow)     +0.349 / +0.184 /
                                                       +0.099 ns
setup, func, typical / fast       n/a                  +1.945 / +2.513 ns
================================  ===================  ==================

The sign-off clock check passed all 16 items (a built tree, clock-pin slew
at typical, and the port registers near the mean arrival at every corner).
The electrical check passed 17 of 19 items.

Extraction gives 0.5 ns more setup slack than the layout tool's estimate at
the same stage, and functional hold is met at every corner. The remaining
setup paths are the back end's: the waiting buffer's order into another
lane's vertex words, crossing the middle strip. The recovery miss is the
core reset's single synchronizer driving 35,000 registers.

The shift-mode hold and removal misses were a constraint fault. The shift
constraints timed ``clk`` and ``clk_reg`` as one synchronous pair, so the
table FIFO's Gray pointers and the crossing resets were held to hold and
removal across two trees whose insertion delays differ by 4.7 ns. No scan
chain crosses between the clocks, so the shift constraints now bound the
crossings as the functional ones do (one period of maximum delay, no hold).
With that change the timing checks were run again on the same database:
the slack check passed 40 of 42 items, every shift-mode item among them,
and left only the functional setup and recovery misses above.
