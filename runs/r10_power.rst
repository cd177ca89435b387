Power of the release layout by kind and register
================================================

Sign-off r10 (commit 4b89a6b) gave 104.9 mW at the workload at TT. We split
that figure over the kinds of cell and over the register groups with
``runs/power_table.py``, which reads the run's ``power/instances.tsv`` and the
routed DEF (``build/flow/final.def``). The DEF is read rather than
``final.v`` because it holds every placed instance, taps and fill included,
so each row of the power table must be found in the layout with the same
master. The tables below are the script's output from this command::

    python3 runs/power_table.py build/signoff-full/power/instances.tsv

The kinds are those of ``runs/cell_count.py``, which the script imports. The
buffers inserted by the flow are told apart by their instance names:
``clkbuf*`` and ``cfg_clk_delay_*`` for the clock tree, ``hold*`` for hold
repair, ``rebuffer*``, ``remap*`` and ``load_slew*`` for timing repair,
``scan_en_buf_*``, ``scan_in_buf_*`` and ``scan_out_buf_*`` for scan, and
``input*`` and ``output*`` for the ports. A flip-flop counts as gated when its
``CLK`` pin, traced back through the tree's buffers and inverters, reaches
the ``GCLK`` output of an ICG cell before a clock port.

Power by kind
-------------

=============================  =========  ===========  ============  ==========  ========  ========
group                          instances  internal mW  switching mW  leakage mW  macro_mw  total mW
=============================  =========  ===========  ============  ==========  ========  ========
memories                              12       35.636         1.368       1.547    24.000    62.551
flip-flops                        30,534       19.722         1.501       0.094     0.000    21.316
clock tree buffers and gates       2,985        3.549         5.721       0.011     0.000     9.280
logic                             51,260        3.175         3.899       0.079     0.000     7.152
repair buffers                     7,878        0.560         3.002       0.024     0.000     3.587
hold buffers                       9,142        0.612         0.184       0.010     0.000     0.807
scan enable and chain buffers      1,371        0.001         0.007       0.003     0.000     0.011
port buffers                         596        0.060         0.164       0.002     0.000     0.225
other                            152,047        0.000         0.000       0.000     0.000     0.000
total                            255,825       63.315        15.844       1.770    24.000   104.930
=============================  =========  ===========  ============  ==========  ========  ========

The macro_mw column is the limits' [power] macro_mw for each memory instance, which sign-off adds to its power_mw and macro_power_mw figures but not to instances.tsv.

Flip-flops by clock gating
--------------------------

==========  ======  ========  ===========
flip-flops   count  total mW  uW per flop
==========  ======  ========  ===========
gated       20,771     4.484        0.216
ungated      9,763    16.832        1.724
all         30,534    21.316        0.698
==========  ======  ========  ===========

10,516 flip-flops draw more than 1 uW each, 18.009 mW together.

Flip-flops by unit
------------------

===================  =====  =====  ========  ===========
unit                 flops  gated  total mW  uW per flop
===================  =====  =====  ========  ===========
bank 0               4,448  2,850     3.246        0.730
bank 1               4,448  2,850     3.226        0.725
bank 2               4,448  2,850     3.228        0.726
bank 3               4,448  2,850     3.259        0.733
bank 4               4,448  2,850     3.211        0.722
bank 5               4,448  2,850     3.229        0.726
ingress                880    740     0.920        1.045
merge                2,506  2,488     0.890        0.355
registers              456    443     0.102        0.225
reset synchronizers      4      0     0.005        1.277
===================  =====  =====  ========  ===========

Register groups, the 20 highest of 186
--------------------------------------

======================================================  =====  =====  ========  ===========
register group                                          flops  gated  total mW  uW per flop
======================================================  =====  =====  ========  ===========
u_bank[*].u_bank.c_read                                 1,536      0     2.958        1.926
u_bank[*].u_bank.w_old                                  1,536      0     2.947        1.918
u_bank[*].u_bank.p_data                                 1,536      0     2.912        1.896
u_bank[*].u_bank.m_key                                    480      0     0.852        1.774
u_bank[*].u_bank.w_key                                    480      0     0.824        1.718
u_bank[*].u_bank.c_key                                    480      0     0.776        1.617
u_bank[*].u_bank.u_direct_queue.g_entry[*].value        4,080  4,080     0.637        0.156
u_bank[*].u_bank.u_consolidated_queue.g_entry[*].value  4,080  4,080     0.633        0.155
u_bank[*].u_bank.u_results.g_record[*].value            4,224  4,224     0.522        0.124
u_bank[*].u_bank.u_horizon.range_limit                    342      0     0.484        1.415
u_merge.g_input[*].data                                 1,056  1,056     0.470        0.445
u_bank[*].u_bank.u_horizon.direct_candidate               342      0     0.467        1.366
u_bank[*].u_bank.u_horizon.consolidated_candidate         342      0     0.466        1.361
u_bank[*].u_bank.u_horizon.effective_step                 342      0     0.465        1.361
u_bank[*].u_bank.u_horizon.horizon                        342    342     0.450        1.314
u_merge.out_data                                          176    176     0.292        1.661
u_bank[*].u_bank.u_results.age_entry                    2,112  2,112     0.271        0.128
u_bank[*].u_bank.c_tag                                    132      0     0.238        1.806
u_bank[*].u_bank.w_tag                                    132      0     0.223        1.688
u_bank[*].u_bank.c_time                                   138      0     0.214        1.554
166 other groups                                        6,646  4,701     4.214        0.634
======================================================  =====  =====  ========  ===========

Notes
-----

- The memories carry 24 mW that the power table does not hold: sign-off adds
  the limits' ``macro_mw`` of 2.0 mW for each ``fakeram_256x128`` to
  ``power_mw``, in place of a memory power model. Without it the memories draw
  38.6 mW from their Liberty tables alone.
- The six banks are alike within 0.05 mW. The bank pipeline registers
  (``c_read``, ``w_old``, ``p_data`` and the key, tag and time registers) and
  the horizon registers draw most of the flip-flop power, at 1.3 to 1.9 uW
  each. All of them are ungated except ``u_horizon.horizon``. The queue and
  result entries behind clock gates draw 0.12 to 0.16 uW each.
- Repair buffers include the ``remap`` and ``load_slew`` cells (1,028 of
  7,878, 0.41 mW), most of which are gates rather than buffers.
- The clock tree group includes the 189 clock gates (0.14 mW) and the seven
  ``cfg_clk_delay`` buffers.

The script stops with a message and exit 1 on a table line it cannot parse,
on a missing file, and on an instance that is in one of the two inputs only.
Each case was run once on an edited copy of the r10 table (a tab replaced in
line 500, an added instance ``u_bank[9].ghost``, the first 999 rows only) and
on a missing DEF, and each failed as expected. The gating trace relies on the
kit's pin names (``CLK``, ``A``, ``Y``, ``GCLK``) and stops on any other
driver of a clock net. It was not compared with the clock gates of the RTL.
The power itself is sign-off's, at the workload and at TT only.
