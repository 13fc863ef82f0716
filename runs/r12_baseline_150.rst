Run r12: release 1.2 at 150 MHz, the baseline
==============================================

Release 1.2's RTL was synthesized, placed and given its clock tree against the 150 MHz constraints of ``s150/constraints/`` (clk 6.666 ns, pclk 13.332 ns, the asynchronous inputs bounded to 6.666 ns), with ``s150/rtl.patch`` empty and release 1.2's synthesis script and flow settings. Nothing of the design was changed for this run. The figures below are the worst path of each class of ``s150/path_classes.txt``, reported by ``scripts/path_classes.tcl`` at the slow corner with the 7 % derate in functional mode.

We read each class three ways:

- placed with the clock tree built on placement estimates and no setup repair (``make s150-judge``), which shows the RTL's own timing on register paths;
- after the tree and the flow's setup repair, on placement estimates (the ``cts`` stage);
- routed, after the flow's ECO stage, on the flow's extraction, which follows sign-off's rules (``make s150-timing``).

Synthesis gave 86,252 cells. Its own estimate called the clock met with 0.23 ns to spare, while its ideal-clock report missed by 1.14 ns on the converter, and it built the lane adders as long carry chains.

The class script first read the constraints before the parasitics, so its port budgets counted from a mean arrival found without wires. The figures below come from the corrected script, on the baseline laid out again in a clean copy of the project, which gave the same final DEF byte for byte (sha256 20646176...). The no-repair column was read before the correction, so it shows register paths alone.

Slack by class
--------------

======================  ===========  ==============  ========  ==============
Class                   Placed, no   After tree and  Routed    Routed hold,
                        repair (ns)  repair (ns)     (ns)      fast (ns)
======================  ===========  ==============  ========  ==============
echo read               +0.172       +0.364          +0.373    +1.701
FIFO read               +0.130       +0.246          +0.256    +1.731
grid read (2 cycles)    +4.525       +4.799          +4.672    +2.184
echo SRAM inputs        +1.101       +1.324          +0.835    +0.131
FIFO SRAM inputs        +2.685       +2.745          +2.569    +0.190
grid SRAM inputs        +2.952       +3.007          +3.302    +0.109
lane accumulate         +0.388       +0.439          +0.485    +0.116
``gs_ready``                         +0.348          +0.019    +0.324
``bf_*`` inputs                      +0.703          +0.049    +0.445
``ev_*`` outputs                     +1.319          +1.302    +0.223
``gs_*`` outputs                     +1.477          +1.147    +0.142
AXI inputs                           +1.586          +1.451    +0.172
AXI outputs                          +3.454          +3.621    +0.133
clock gate enables      +1.331       +1.991          +1.475    +0.280
gate event, west hop                 +3.247          +3.483    +0.162
gate event, east hop    +3.509       +3.653          +3.158    +0.158
clk to pclk             +4.036       +4.018          +3.985    +0.248
pclk to clk             +1.906       +1.891          +1.120    +0.408
``rst_n`` tree                       +0.559          +0.786    +0.201
======================  ===========  ==============  ========  ==============

In shift mode the routed baseline has +0.980 ns of setup at slow (the recovery check from ``rst_n``) and +0.109 ns of hold at fast. The scan ports keep over 26 ns.

What the baseline shows
-----------------------

- ``gs_ready`` is the worst class. In the RTL it feeds the output load, then the skid pop, the push index and the skid write selects. Repair recovers it by sizing, but only to +0.019 ns routed.
- The SRAM reads come next. On the routed baseline the SRAM clock pins arrived 0.03 to 0.15 ns before their capture flip-flops, at a slew of 0.05 to 0.12 ns.
- The ``bf_*`` inputs lost most of their slack in routing, to +0.049 ns. In release 1.3's first layouts we traced such a loss to hold padding on the port paths, whose registers' clocks were late against the mean arrival (run r13).
- The lane accumulate starts at ``sum_first``, which clears the accumulator operand ahead of the three-input add and fans out to 28 bits.
- The clock gate enables, the gate event's hops and the crossings keep more than 1 ns, and the ``rst_n`` tree +0.786 ns, so nothing here is changed for them.

Every later change in run r13 names the class it is for.
