ECO patches
===========

A metal-only change of the frozen base layers is written here as a unified
diff against ``rtl/`` (``NAME.patch``, applied in name order with ``patch
-p1``). ``make metal-eco`` applies the patches to a copy of the RTL and
rewires the spare cells of the routed base, and ``signoff/vdb_eco.toml``
signs off the result. Release 2.0 holds no patch: its fixes are in ``rtl/``.
