# Release 1.2's final layouts (commit 612f1bf), written by
# sha256sum cva_tile/12_eco.def cva_tile/12_eco.odb cva_tile/views/cva_tile.gds cva_top/12_eco.def cva_top/12_eco.odb cva_top/views/cva_top.gds
# in the patched copy's build folder. The DEF and database sums are those of run release-1.2,
# a clean clone of 612f1bf, and of its rebuild here; the GDS files are the same DEFs streamed
# by the GDS merge without time stamps, which 612f1bf's merge wrote into every structure.
35787c29eefeddfc16ddb987e4cbb0cf0e1e7b12d49aefb1e2143e1fe9baf9d6  cva_tile/12_eco.def
259da96f5f9e22b0bb73db78caab5212c4a8fd9627f4e87946e6924b4b872b82  cva_tile/12_eco.odb
08e67e1feee7825fac8aa865345ea101a239955a3d88fcd75052583cef2ac8fa  cva_tile/views/cva_tile.gds
10257fa2166deba003d204948c133ef20a15830c36ed585e93dcf0a851dab585  cva_top/12_eco.def
b109746bd0692b46d6cfd644d92a60f21f33b58b95856ad1b7a3628e15b0a807  cva_top/12_eco.odb
61e01476f11bda320e5779726acbeba6185d5313578913d3aa0cf864f6de53bd  cva_top/views/cva_top.gds
