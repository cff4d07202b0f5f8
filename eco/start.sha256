# Written by make eco-start-hashes: final DEF files, relative to the build folder
daacaf93e47434e46879e27a4240308474f17e1a6a5488b588810cec0627f452  sgx_tile/final.def
1ac2c9e46ab36625b4d4a0d3c1a97142eac28cf64f672e40120eb80efe0e47d5  sgx_top/final.def
