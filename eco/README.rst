ECO patches
===========

A metal-only change of the frozen base layers is written here as a unified
diff against ``rtl/`` (``NAME.patch``, applied in name order with ``patch
-p1``). ``make metal-eco`` applies the patches to a copy of the RTL and
rewires the spare cells of the routed base, and ``signoff/vdb_eco.toml``
signs off the result. Release 2.0 holds no patch: its fixes are in ``rtl/``.

A fix may add registers. Each new register takes a free spare flop whose
clock in functional mode is the register's own, so a ``clk_core`` register
goes to a core cluster and a ``clk_pix`` register to a pixel cluster. The
register must have an ungated clock (write an enable as a hold mux in the
data path). The spare flops already have their domain's reset, and a
register without reset costs a spare inverter that holds ``RESET_B`` high. The stage takes the free flop nearest to the logic that the register
reads and feeds, connects ``D`` and the register's loads, and leaves the
flop's clock, scan enable and chain nets alone, so the scan chains stay as
they are. It stops with a plain message when a register is gated, on
another clock, or when its clock has no free spare flop left. The rules and
a worked test (``make eco-spare-test``) are in the section Metal-only
changes of ``doc/integration.rst``.

The base of release 2.0 has all its spares free: 432 gates and 48 flops in
24 clusters, of which 42 flops are on ``clk_core`` (21 core clusters) and 6
on ``clk_pix`` (clusters c08, c11 and c17). A fix can therefore add at most
six pixel registers in the metal.
