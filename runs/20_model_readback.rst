Timing models read back
=======================

The hand-off timing models of release 1.0 had never been timed against the
design they stand for. ``make model-compare`` now does that for each revision,
mode and corner. It reads the model in a wrapper that instantiates ``ife_top``
once, times the flat netlist (``final.v``) on sign-off's own parasitics with
the same SDC, and compares the worst setup and hold slack of each port group.
This record covers its runs on the databases, parasitics and views of
``signoff-6``, in a checkout of 0552eb6 with the new files.

Method
------

You run it after ``make signoff`` and ``make handoff``, with ``make -j4
model-compare``. It takes the build, parasitics, constraints and views from
the variables of ``make handoff``, and ``MODEL_COMPARE_LIB_<case>`` (for
example ``MODEL_COMPARE_LIB_reva_func_fast``) replaces one model file. A
missing input, an unreadable results line or a crashed run fails the target.
Each case has two flat runs of about a minute on one thread, which are kept
while their inputs stand. The wrapper runs take a few seconds.

The flat design and the wrapper are timed as the models were made, and three
settings differ from sign-off for that reason:

* The models carry no derate, because ``write_timing_model`` sets the SDC's
  derates aside while it builds a model. Both runs remove the 5% derates
  (``unset_timing_derate``) after reading the SDC.
* The models are written without the SDC's input drivers. ``flow/handoff.tcl``
  skips ``set_driving_cell`` while it reads the SDC, so every port of the
  model, the clock ports included, switches in zero time. Both runs skip it in
  the same way (``skipped set_driving_cell on 107 ports`` in every log). The
  mean register arrivals that the SDC takes for its port budgets then count
  from the pins too.
* The block's port budgets count from a reference register near the mean
  register arrival, and around a Liberty cell there is no such pin. The
  wrapper moves each budget to a virtual copy of its clock whose source
  latency is the mean register arrival of the flat run, with the same
  uncertainties. The reference register lies within 0.5 ps of the mean in
  every case.

None of the figures below are sign-off's slacks. The mean register arrivals
without the drivers are these:

============  =============  =============  =============  =============
Clock         Rev A slow     Rev A fast     Rev B slow     Rev B fast
============  =============  =============  =============  =============
``core_clk``  2.7976 ns      1.2831 ns      2.7933 ns      1.2803 ns
``cfg_clk``   2.8598 ns      1.2453 ns      2.8608 ns      1.2456 ns
============  =============  =============  =============  =============

Each case is run a second time with the SDC's ``sg13g2_buf_4`` drivers in
both the flat run and the wrapper (folder ``driven``). That table is printed
after the first and is not part of the verdict.

The tolerance is 20 ps, half of rev A's 40 ps hold uncertainty. An error of
that size at a port takes half of the margin that the SoC's hold check keeps
there, while the models' rounding accounts for a few ps.

The functional reset bound (``set_max_delay 5.0 -ignore_clock_latency``) is
printed but not judged. A model's setup arc already has the clock tree inside
subtracted, so the wrapper's slack is larger by the insertion delay of the
synchronizer. Use the netlist and parasitics, not the model, to check that
bound in the SoC. In shift mode the resets are ordinary inputs and are
compared.

Results
-------

The target fails on release 1.0, by 2 ps. Worst difference of each port
group without drivers, model minus flat, setup and hold, in ns. A positive
setup or a negative hold figure means that the model is optimistic.

=========================  ===============  ===============  ===============  ===============
Port group                 Rev A slow       Rev A fast       Rev B slow       Rev B fast
=========================  ===============  ===============  ===============  ===============
``s_axis_*`` inputs        0.000 / 0.000    0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
``s_axis_tready``          -0.019 / +0.017  -0.008 / +0.007  -0.019 / +0.017  -0.008 / +0.007
``m_axis_*`` outputs       -0.022 / +0.018  -0.009 / +0.007  -0.022 / +0.018  -0.009 / +0.007
``m_axis_tready``          0.000 / 0.000    0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
``s_axil_*`` inputs        +0.001 / 0.000   0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
``s_axil_*`` outputs, irq  -0.017 / +0.018  -0.007 / +0.007  -0.016 / +0.017  -0.007 / +0.007
``scan_in*``               0.000 / 0.000    0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
``scan_out*``              -0.016 / +0.016  -0.007 / +0.007  -0.016 / +0.014  -0.007 / +0.007
resets (shift mode)        0.000 / 0.000    0.000 / 0.000    0.000 / 0.000    0.000 / 0.000
=========================  ===============  ===============  ===============  ===============

Every input now matches within 0.5 ps, and with it the clock tree inside. Every
output is late in the model, by 14 to 24 ps at the slow corner and 6 to 9 ps
at the fast corner. The worst port is ``m_axis_tdata[8]`` (24 ps). Lines of
the report:

::

    reva_func_slow   s_axis_* inputs        +5.134      +5.134   +0.000        +0.400     +0.400  +0.000
    reva_func_slow   m_axis_* outputs       +3.954      +3.932   -0.022        +0.817     +0.834  +0.018
    reva_func_slow   s_axil_* outputs, irq  +11.175     +11.159  -0.017        +0.643     +0.661  +0.018
    model_compare: reva_func_slow: m_axis_* outputs setup differs by -0.022 ns
    model_compare: reva_shift_slow: m_axis_* outputs setup differs by -0.022 ns
    model_compare: revb_func_slow: m_axis_* outputs setup differs by -0.022 ns
    model_compare: revb_shift_slow: m_axis_* outputs setup differs by -0.022 ns
    model_compare: FAIL, 4 differences or unreadable inputs

``scan_en`` and ``test_mode`` have no timed path in either view, and the
unused inputs ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` and the
constant outputs have none either, in both views alike.

Cause
-----

The released clock-to-output arcs count the SDC's 15 fF output load twice.
``write_timing_model`` moves the port loads aside, takes the arrival at each
output, and builds the table from it by adding the output driver's Liberty
delay at each load and subtracting it at the load that remains, which is the
port wire alone (2.6 fF, the model pin's ``capacitance``). The arrival that it
takes still contains the 15 fF. The timer reduced the port nets while the SDC
took its clock arrivals, with the loads already set, and apparently keeps
those reduced nets until the parasitics are read again. The flat run reads them again
before it takes any figure, and ``flow/handoff.tcl`` does not.

``m_axis_tdata[8]`` at the slow corner shows it. The flat design reaches the
port at 4.2770 ns on a 17.6 fF net, and the wrapper at 4.3006 ns from the
model's table at the same load:

::

     1    0.0176    0.0928    0.4136    4.2762 ^ output37879/X (sg13g2_buf_4)
                    0.0928    0.0008    4.2770 ^ m_axis_tdata[8] (out)

     1    0.0176    0.0940    4.3006    4.3006 ^ u_block/m_axis_tdata[8] (ife_top)

Two checks confirm the cause. With the output load set to 1 fF or 93.6 fF
(points of the table) in both runs, the outputs still differ by up to 25 ps,
so the table's interpolation is not the cause. ``flow/handoff.tcl`` run again
on rev A's database, functional mode, slow corner, gave a model identical to
the release file, and the same script with ``read_spef`` repeated after
``read_sdc`` moved every output table down by 24 ps
(``cell_rise`` at 1 fF from 4.27440 to 4.25016 ns). Its clock tree paths were
unchanged.

Trial of the fix
----------------

The models of both revisions were written again, in a folder of their own, by
a copy of ``flow/handoff.tcl`` that reads the parasitics again after the SDC,
and compared with the same flat runs:

=======================================  ==================  ==================
Both revisions, all modes                Release models      Trial models
=======================================  ==================  ==================
worst output difference, slow corner     24 ps (model late)  2 ps
worst output difference, fast corner     9 ps (model late)   2 ps
worst input difference                   under 1 ps          under 1 ps
verdict at 20 ps                         FAIL (4 cases)      PASS (8 cases)
with the drivers, slow corner            73 ps               95 ps
with the drivers, fast corner            19 ps               19 ps
=======================================  ==================  ==================

::

    make -j4 model-compare HANDOFF_DIR=build/handoff_reread
    model_compare: PASS, 8 cases within 0.020 ns

With the load counted once, the comparison with the drivers grows at the slow
corner, because the doubled load no longer offsets part of the clock edge's
effect at the outputs.

The views of release 1.0 were left as they are. Release 1.1 takes the fix:
``flow/handoff.tcl`` reads the parasitics again after the SDC.

With the SDC's drivers
----------------------

This comparison is not judged. It shows how far the SoC's clock edge moves
the block's port timing away from the models. Worst difference of each port
group, model minus flat, both with the ``sg13g2_buf_4`` driver, setup and
hold, in ns:

=========================  ===============  ===============  ===============  ===============
Port group                 Rev A slow       Rev A fast       Rev B slow       Rev B fast
=========================  ===============  ===============  ===============  ===============
``s_axis_*`` inputs        -0.034 / +0.022  +0.003 / +0.002  -0.034 / +0.022  +0.003 / +0.002
``s_axis_tready``          +0.056 / -0.058  0.000 / -0.001   +0.056 / -0.058  -0.001 / -0.001
``m_axis_*`` outputs       +0.054 / -0.058  -0.001 / -0.001  +0.053 / -0.058  -0.001 / -0.001
``m_axis_tready``          -0.056 / +0.060  -0.003 / +0.004  -0.056 / +0.060  -0.003 / +0.004
``s_axil_*`` inputs        -0.058 / +0.039  -0.019 / +0.001  -0.058 / +0.039  -0.019 / +0.002
``s_axil_*`` outputs, irq  +0.073 / -0.072  +0.004 / -0.004  +0.073 / -0.072  +0.005 / -0.004
``scan_in*``               -0.025 / +0.022  +0.007 / -0.002  -0.025 / +0.025  +0.007 / 0.000
``scan_out*``              +0.059 / -0.059  +0.001 / -0.001  +0.059 / -0.061  +0.001 / -0.001
resets (shift mode)        -0.008 / +0.013  +0.002 / -0.002  -0.008 / +0.013  +0.002 / -0.002
=========================  ===============  ===============  ===============  ===============

The driver gives a 0.25 ns edge into the 151.6 fF port net of ``core_clk``,
and the tree inside runs slower on that edge than on the ideal edge at which
the models were made. The wrapper's driver sees only the model's lumped pin
capacitance. Taken port by port against the runs without drivers, the edge
alone moves the port arcs by up to 90 ps at the slow corner
(``s_axil_rdata[10]``, rev A, shift mode) and 20 ps at the fast corner. At
the outputs the table above is smaller than that, because the doubled load
offsets part of it. The models cannot follow the edge, since their clock arcs
have no input slew index. An earlier trial wrote the models with the drivers'
slew given as ``set_input_transition`` and overshot to 55 ps the other way at
the slow corner, so no model-side correction is kept.

Latest sink and mean arrival
----------------------------

The functional slow model of release 1.0 gave ``core_clk`` a latest sink of
3.00 ns, below sign-off's mean arrival at the registers of 3.05 ns. The two
count from different points. Sign-off times the clock from the input of the
SDC's ``sg13g2_buf_4`` driver, which takes about 0.205 ns (without derate) to
drive the 151.6 fF port net and leaves a 0.25 ns edge, on which the tree
inside runs slower. The model counts from the pin, with an ideal edge. Without
the drivers, the flat design gives the registers a mean of 2.7976 ns, and with
them 3.0555 ns. Derates are not the cause, since sign-off's mean lies midway
between early and late arrivals and the flat run without derate gives the
same 3.0555 ns. The model's latest sink is therefore not wrong, and the clock
arcs agree with the flat design without drivers within a picosecond. What
the models cannot carry is the effect of the edge, which the comparison with
the drivers shows.

Release 1.1
-----------

Run ``model-2`` built the views of ``signoff-7`` with the fixed
``flow/handoff.tcl`` (``make handoff``) and compared them (``make -j4
model-compare``). Every port group of both revisions, modes and corners
agrees within 3 ps, and the target passes:

::

    reva  slow  s_axil_* outputs, irq    hold   -0.003 ns  (reva_func_slow)
    model_compare: PASS, 8 cases within 0.020 ns

With the constraints' drivers, which is not judged, the models differ from
the flat design by up to 83 ps at the slow corner (``s_axil_*`` outputs and
``irq``) and 18 ps at the fast corner. ``doc/integration.rst`` states these
figures for the SoC's timing.

Damaged model
-------------

The check was seen to fail on a damaged model. A copy of rev A's functional
fast model had the ``cell_rise`` and ``cell_fall`` tables of
``m_axis_tdata[4]`` raised by 25 ps. With only that case selected, the
release model passes and the copy fails:

::

    make model-compare MODEL_COMPARE_CASES=reva_func_fast
    reva_func_fast   m_axis_* outputs       +4.955      +4.946   -0.009        +0.291     +0.298  +0.007
    model_compare: PASS, 1 cases within 0.020 ns

    make model-compare MODEL_COMPARE_CASES=reva_func_fast \
        MODEL_COMPARE_LIB_reva_func_fast=build/damaged/ife_top_func_fast.lib
    reva_func_fast   m_axis_* outputs       +4.955      +4.921   -0.034        +0.291     +0.298  +0.007
    model_compare: reva_func_fast: m_axis_* outputs setup differs by -0.034 ns
    model_compare: FAIL, 1 differences or unreadable inputs

The folder variables of release 1.0 are left out of the commands above.

Not run
-------

On release 1.0's views, the views were not regenerated in the project's
``build/handoff``, and ``make handoff-figures`` was not run. Only OpenROAD's timer was used, with one
corner at a time, as the models were written. The fast corner used the
SRAM's -55 C view, as ``flow/handoff.tcl`` does. Sign-off was not run again.
No damaged slow-corner model was tried.
