# Release 1.1's routed layouts from run release-1.1 (commit 404e9d8), written there by
# sha256sum cva_tile/9_eco.def cva_tile/9_eco.odb cva_top/9_eco.def cva_top/9_eco.odb
4357fd6f0363bfb85cc02fd91e206f63a9e84afa58867fdfc081a243e4c404db  cva_tile/9_eco.def
8c2c27e1b5f978ee27b6eb680b416726b8f2efea943ff9afd2bf7a95ccc556c9  cva_tile/9_eco.odb
e3c295ddfe57e7d46bdff3d7c7bc83e814c878664b06584a3877b2fc8a61d17a  cva_top/9_eco.def
112aae3e76eb637b500303fd66b992b8f1697c038a48075a4b22314c78b7b826  cva_top/9_eco.odb
