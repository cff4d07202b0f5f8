# Written by make eco-start-hashes: final DEF files, relative to the build folder
a0b9ecaee175f79021bb7181d3688dd92643a3f9b24081f44ba358bbcaf9229c  sgx_tile/final.def
f71c09b6db1667a279493d36e15251f9c7598a126b3439aa9a3a4c0648d7bc9a  sgx_top/final.def
