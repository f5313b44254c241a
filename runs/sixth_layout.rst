Sixth layout: north macros upside down
======================================

On the fifth layout every register clock pin met 60 ps, but the eight north macros beside the
facing channels did not (the project's clock slew script, SS):

::

    over func slow: sink 104.4 u_bank_array.g_poly[2].g_macro[2].u_sram.u_macro/clk
    over func slow: sink  91.8 u_bank_array.g_coset[0].u_sram.u_macro/clk
    over func slow: sink  75.9 u_bank_array.g_poly[2].g_macro[0].u_sram.u_macro/clk

A macro's clock pin lies at the top of its pin edge (y = 83.7 um of 84). Upright in the north
row, that is the die's north edge, 84 um up a facing channel that holds no cell rows, so the leaf
buffer stood at the channel's mouth and drove 88 um of wire into a 25 fF pin. Two attempts on the
wire and its driver had not closed it:

* a non-default rule of three times the width on M5 to M7 (layout C), which the router drew at
  the default width on every segment (TAPER), with no change in the figures;
* BUFx24 leaf buffers (layout E), which left the pins at 70 to 104 ps.

The third attempt moved the pin instead. These eight macros now stand upside down (MX and R180),
so their clock, address and write enable pins lie next to the band, and each leaf buffer stands
in the band's top row beside its pin. Turned over, the pins would sit half a track off the M4
grid, so MX macros stand 0.024 um higher and R180 macros 0.024 um lower. The read data pins now
lie at the far end of the pin edge. The two inverse-twiddle macros beside the middle channel
stay upright, because the channel's rows already reach their clock pins.

A trial layout (F) from the clean build's netlist gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layout (E)
     - Trial F
   * - Worst register or macro clock pin, SS / TT / FF
     - 104.4 / 98.9 / 96.2 ps
     - 36.3 / 26.0 / 21.3 ps
   * - Clock pins over 60 ps, any corner or mode
     - 8
     - 0
   * - Worst pin inside the tree, SS
     - 77.3 ps
     - 89.8 ps
   * - Flow's final setup slack
     - +9.7 ps
     - +20.6 ps
   * - Hold buffers
     - 1,007 (84.0 um2)
     - 950 (74.1 um2)
   * - Router violations
     - 0
     - 0
   * - Floorplan check
     - passed
     - passed

The pins inside the tree are not held to a limit, because the constraints set no clock-path
slew. The worst of them is the input of a gated bus branch's buffer, at 89.8 ps on SS.

After the tree on F, the registers' mean clock arrival (246 ps at SS) came before the macros'
(259 to 264 ps), the reverse of earlier layouts, and the worst path missed by 58.5 ps inside the
multiplier. Repair after the tree and after global routing closed that path, and hold repair
covers the macros' inputs. The sign-off of the sixth layout, built from a clean checkout, is in
final_signoff.rst.
