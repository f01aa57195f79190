r17: clean rebuild of release 1.1 and ECO 1
===========================================

``make signoff`` ran in a clean clone of commit cd19c22 under /var/cache, with an empty HOME and only PATH and the
kit variables set, on 15 cores. It rebuilt release 1.1 from its locked RTL and flow scripts, made ECO 1 on the routed
database, wrote both sets of views, and then ran the sign-off command on both configurations side by side (5 and 6
threads, recorded) beside the own checks on the ECO layout. It took 50 minutes (14:20 to 15:11), most of it in the
two DRC runs::

    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS bicske_sync_eco1: 31 passed; not applicable: levels, faults, record
    own check lanes-check: PASS              own check check-idle-power: PASS
    own check cases-check: PASS              own check check-port: PASS
    own check check-cells: PASS              own check shift-power: PASS
    own check check-clocks: PASS             own check intake-check: PASS
    own check check-xreset: PASS             own check eco1-equiv-release11: PASS
    own check check-scan: PASS               own check eco1-equiv-layout-release11: PASS
    own check check-scan-release11: PASS     own check eco1-paths: PASS
    report exceptions-report: written

Release 1.1 came out as before. Its rebuilt check passed (4 of 4: the LEF and func models equal those in
``handoff/release_1.1/``, committed at v1.1), its recorded figures in ``signoff.csv`` were written unchanged, and its
database, DEF, netlist and SPEF equal those of the working build made earlier the same day byte for byte
(``9_final.odb`` md5 2fa124f9..., ``final.def`` 3f07f114...). The ECO's database and DEF also equal the working
build's (``9_final.odb`` af4189ee..., ``final.def`` fd1876b6...). The ECO configuration's row in ``signoff.csv`` was
written by this run.

================================= =============== =============== =====================
figure                             release 1.1     ECO 1           goal or limit
================================= =============== =============== =====================
setup func slow / typ / fast (ns)  +1.040 / +2.414 / +2.838 both   >= 0
hold func slow / typ / fast (ns)   +0.337 / +0.202 / +0.101 both   >= 0
setup shift slow / typ / fast (ns) +2.865 / +4.974 / +6.098 both   >= 0
hold shift slow / typ / fast (ns)  +0.337 / +0.202 / +0.101 both   >= 0
IR drop VDD / VSS                  0.038% / 0.056% both            <= 3%
workload power (mW)                28.977          28.979          reported
shift power (mW)                   34.62           30.50           reported
DRC markers (862 rules), LVS        0, clean        0, clean        0, clean
cells added / removed              -               25 / 0          <= 40 / 0
cells resized / moved              -               0 / 0           0 / 0
nets rerouted                      -               51              <= 80
placed cells (routed)              44,798          44,823
coverage lines / branches          99.3% / 97.0% both              90%
mutants all / control              30 of 30, 18 of 20 both         85% / 70%
================================= =============== =============== =====================

The new enable paths, on the hand-off SPEF (``make eco1-paths``), lose 0.08 to 0.35 ns of setup at slow (0.01 to 0.12
ns at fast) and gain hold everywhere. The least setup slack is +2.694 ns at ``g_cap[7]`` A_MEN (slow, release 1.1
+2.824 ns), and the least hold slack +0.269 ns at ``g_cap[1]`` A_BIST_MEN (fast, release 1.1 +0.231 ns), against the
flow's SRAM hold margin of 0.1 ns. The static paths from ``test_mode`` to the gates have +20.537 ns of setup and
+0.359 ns of hold (slow and fast, layout constraints).

Shift power, at a 40 ns clock on both clocks with random fill, typical corner, extracted parasitics and every pin
annotated, is 30.50 mW on the ECO layout (macros 1.15 mW) against 34.62 mW on release 1.1 (macros 5.28 mW). Both
are above the 28.98 mW of the func workload at which the static drop was signed off, so the integration notes
(section Scan) give the figure for the chip. The ECO's macro power in shift is the macro clocks alone, since the
macro clock gates still open with ``scan_en``.

The scan shift check passed on the ECO layout and failed at all nine macros and nothing else on the release 1.1
netlist. The intake check passed in both modes at all three corners, the worst model difference being 1.33 ps
(``w_rate_word[22]``, slow, early output). Idle power read 5.6% of full load.

Not run: the kit's density rules (left to the chip, run r13); the own checks on the release 1.1 layout, which the
target no longer runs (they passed on it in r14, and scan shift now fails there by design).
