Hand-off constraints that stand alone: handoff-1
================================================

The hand-off used to copy the project's constraint files as they are. Their port budgets come from
the sign-off command's SDC helper, sourced from its installation, and count from the registers'
mean clock arrival only when a Tcl variable says that the tree is built. Read in chip integration's
own session, the file either stops at the helper's ``source`` line, or counts every budget from the
clock port with ideal clocks. The hand-off step now writes each mode's file to stand alone
(``scripts/handoff_sdc.tcl``): the common file is folded in, the clocks are propagated, and each
clock's budgets count from a named register. ``scripts/handoff_sdc_check.sh`` reads each file alone
in OpenSTA and compares it with the project's constraints read as the sign-off reads them.

The sign-off takes, at each corner apart, the register nearest the mean arrival there. A file that
serves every corner has to name one register, so the script takes the one whose early and late
arrivals come nearest the sign-off's registers' at SS and FF:

.. code-block:: text

   handoff_sdc: core_clk budgets count from u_punt.g_lane[6].g_slot[2].g_word[0].word[13]$_DFF_P_/CLK,
     against the sign-off's register at SS 2.25 ps from u_punt.g_lane[6].g_slot[2].g_word[16].word[13]$_DFF_P_/CLK,
     at TT 0.92 ps from ..., at FF 2.19 ps from u_punt.g_lane[4].g_slot[3].g_word[32].word[2]$_DFFE_PP_/CLK
   handoff_sdc: ring_clk budgets count from u_bridge.req$_DFFE_PP_/CLK, against the sign-off's register at SS 0.09 ps ...

A first version picked the register nearest the mean at every corner, as the helper does with
several corners loaded. Its slack stood 1.67 ps from the sign-off's at the top's ``func`` SS, because
registers with one midway arrival differ in their early and late ones (530.79 and 610.78 ps against
524.69 and 616.32 ps at SS). Matching early and late arrivals left 1.62 ps there. The rest comes from
where the two references' clock paths part from the capturing register's, which changes the
pessimism removed: in the partition the references' arrivals match within 0.24 ps at SS and the
slack still moved by 0.59 ps. The check therefore allows 3 ps.

Largest difference from the sign-off's reading over the worst key input and result (chain end in
``shift``), at SS and FF, on part-final-26 and top-final-16 (``make handoff-part handoff-top`` at
commit 4349a71, 26 minutes for both levels):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Hand-off of commit 292043a
     - Stand-alone hand-off
   * - ``mfib_part`` ``func``
     - 17.76 ps, 45.26 ps
     - 0.59 ps, 0.34 ps
   * - ``mfib_part`` ``shift``
     - 29.17 ps, 28.42 ps
     - 0.16 ps, 0.23 ps
   * - ``mfib`` ``func``
     - 86.88 ps, 16.25 ps
     - 1.62 ps, 0.84 ps
   * - ``mfib`` ``shift``
     - 80.16 ps, 11.05 ps
     - 0.46 ps, 1.23 ps

.. code-block:: text

   handoff_sdc_check mfib func SS input: hand-off 145.12 ps at g_key[4].key_data_q[1]$_DFF_P_/D, sign-off 58.24 ps ..., differ
   FAIL handoff_sdc_check mfib: 8 of 8 slacks differ by more than 3.0 ps or are missing
   PASS handoff_sdc_check mfib_part: 8 slacks within 3.0 ps of the sign-off's

Not covered: the check reads the two worst paths of each kind, not every port, and the sign-off's
side is our own session that reads the project's constraints as the sign-off does, not the
sign-off's report. The hand-off files were not read in any tool but OpenROAD and OpenSTA.
