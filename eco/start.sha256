# Written by make eco-start-hashes: final DEF files, relative to the build folder
f1b74cb5b3029f65dc5f540a82d822d7629bc003e2fdc351d3d4b05064e1c4d3  sgx_tile/final.def
d465098390764f940da5b84b2187c6dbd325e903edc396feb62622af329c93b5  sgx_top/final.def
