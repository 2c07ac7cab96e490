Runs
====

Each run of the flow on the block's RTL, with the figures of the last stage it reached. Timing
is at the SS corner with 5% OCV, 35 ps of setup uncertainty, scan flops and clock gates, and
ideal clocks before the clock tree; hold is at the FF corner. The figures rest on the SRAM's
typical-only model and are estimates. No run was routed yet, so there is no DRC count.

====  =======  ==================  ========  ======  =====================  ========  ===  ========================
Run   Engines  Stage reached       WNS (ps)  TNS     Hold WNS / TNS (ends)  Overflow  DRC  Area (um2), utilization
====  =======  ==================  ========  ======  =====================  ========  ===  ========================
r01   4        detailed placement  +53       0       not recorded           not rec.  --   not recorded
r02   4        detailed placement  +37       0       -5.9 / -466 (177)      0.097     --   9,052 (58.3%)
r03   3        detailed placement  +40       0       -6.2 / -420 (140)      0.095     --   7,105 (58.3%)
r04   3        detailed placement  +46       0       -6.6 / -245 (99)       0.096     --   7,101 (58.3%)
====  =======  ==================  ========  ======  =====================  ========  ===  ========================

Records: ``r02_llr_regions.rst`` (r01 and r02) and ``r04_three_engines.rst`` (r03 and r04).
