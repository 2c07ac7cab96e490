r05: a trial of the clock-tree hook
===================================

The flow stops at placement, but its clock-tree hook (``flow/cts_repair.tcl``) was tried once
on r02's placement, to see that reading the constraints again after the tree works. Before the
hook the stock report showed hold at -367 ps: the port delays still counted from the clock's
source, so every input register saw the whole tree's latency as hold. Once the hook had set
``clock_tree_built`` and read the SDC again, the port delays counted from the mean arrival at
the registers, and the repair that followed closed hold::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
            0 |       0 |       0 | ... | -66.248 | -6752.980 | g_engine\[0\].u_engine.u_forward_bmu.branch\[2\]$_DFFE_PP_/SI
        final |      45 |    1909 | ... |  10.011 |     0.000 | g_pair\[0\].u_sample_buffer.write_data\[49\]$_DFF_P_/SI

The worst hold ends are the scan inputs (SI), which the flow's SDC leaves timed because
scan_en is free there; that is the repair the plan asks for. After it, with estimated wires:

===========================  =======================================
Figure                       Value
===========================  =======================================
core_clk latency, skew       309 to 375 ps, 66 ps
setup WNS                    +19.7 ps (forward branch metrics)
hold WNS                     +9.8 ps
hold buffers                 1,909
===========================  =======================================

The worst setup path, an add-compare-select loop, loses 54 ps to skew: it launches at 355 ps
and captures at 301 ps. The tree was not tuned, nothing was routed, and the SRAM clock pins
were left on the tree as the tool built it.
