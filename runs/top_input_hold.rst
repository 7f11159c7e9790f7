Top: hold margin on the pixel and scan inputs (run t26)
=======================================================

The thinnest figure of release t24 was the top's hold at FF, +3.8 ps, from
port ``pix2_tdata[64]`` to ``u_stream2.skid_data[64]`` (worst_paths.rst).
Pixel inputs count their 0 ps minimum delay from a reference register's
clock pin, and the sign-off extraction put that clock 4.3 ps further from
the skid register's clock than the router's own extraction did. The flow
saw the path at +8.6 ps, above its 2 ps margin, so no stage padded it.

The clock ECO stage now repairs hold with the pixel inputs and the scan
inputs of the rising-edge chains held 10 ps earlier than their budget, and
then restores the budget. The AXI inputs are left out, because the top's
worst setup path at t24 starts at ``m_axi_wready``. The constraints are
unchanged, so sign-off still judges every port against the specification's
budget.

A first trial, on the RTL with the ``HREADYOUT`` fix but the old chains,
repaired the pixel inputs alone. Sign-off's slack check then gave the pixel
inputs at least +9.8 ps, but a scan input failed hold:

.. code-block:: text

   fail hold/func/FF: -0.0066 ns (at least 0), scan_in[17] to u_writer.tile_addr[0]$_DFFE_PP_/SI

That path has the same cause, so t26 adds the scan inputs. Run t26 is the
first top with the ``HREADYOUT`` fix, the 30 scan chains of t25 and this
margin. Its sign-off passed every check but ``levels`` (the slice's run
predates the RTL change of the top, which the slice's testbench reads) and
``record`` (figures not yet recorded). Both pass in the release run.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - t24
     - trial
     - t26
   * - Top hold at FF, sign-off
     - +3.8
     - -6.6 (scan input)
     - +9.2
   * - Worst pixel input hold at FF, sign-off
     - +3.8
     - +9.8
     - above +9.2
   * - Top setup at SS, sign-off
     - +18.9
     - not run whole
     - +65.8
   * - Flat hold at FF, func
     - +9.6
     - not run
     - +9.5
   * - Hold buffers in the ECO stage
     - 69
     - 430
     - 125

The trial's figures come from ``signoff run --only slack,clocks`` on its
layout. The t26 figures come from its whole sign-off run. The setup change
from +18.9 ps (t24) and +12.8 ps (t25) to +65.8 ps was not traced. Run t26
has a new netlist, and its worst setup path, into
``u_stream2.main_data[120]``, is neither of theirs.
