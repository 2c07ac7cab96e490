Runs
====

Each run of the flow on the block's RTL, with the figures of the last stage it reached. Timing
is at the SS corner with 5% OCV, 35 ps of setup uncertainty, scan flops and clock gates, with
ideal clocks before the clock tree and estimated wires throughout; hold is at the FF corner.
The figures rest on the SRAM's typical-only model and are estimates. No run was routed, so
there is no DRC count. The RTL was still changing between runs (46,189 to 46,511 cells).

====  =======  ==================  ========  ======  =====================  ========  ===  ========================
Run   Engines  Stage reached       WNS (ps)  TNS     Hold WNS / TNS (ends)  Overflow  DRC  Area (um2), utilization
====  =======  ==================  ========  ======  =====================  ========  ===  ========================
r01   4        detailed placement  +53       0       not recorded           not rec.  --   not recorded
r02   4        detailed placement  +37       0       -5.9 / -466 (177)      0.097     --   9,052 (58.3%)
r03   3        detailed placement  +40       0       -6.2 / -420 (140)      0.095     --   7,105 (58.3%)
r04   3        detailed placement  +46       0       -6.6 / -245 (99)       0.096     --   7,101 (58.3%)
r05   4        clock tree (trial)  +20       0       +9.8 / 0 (0)           --        --   9,222
r06   4        detailed placement  -164..64  --      see record             --        --   15 placements
r07   4        detailed placement  +50       0       -6.5 / -377 (154)      0.096     --   9,069 (58.3%)
====  =======  ==================  ========  ======  =====================  ========  ===  ========================

Records: ``synthesis.rst`` (cells by unit), ``r02_llr_regions.rst`` (r01, r02), ``r04_three_engines.rst`` (r03, r04),
``r05_clock_tree_trial.rst`` and ``r06_centre_region.rst`` (r06, r07).
