# Written by make eco-start-hashes: final DEF files, relative to the build folder
daacaf93e47434e46879e27a4240308474f17e1a6a5488b588810cec0627f452  sgx_tile/final.def
04fd48f906297df71fdf7b1017832f592c97dbf483f94943cbb6591501f624fa  sgx_top/final.def
