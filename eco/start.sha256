# Written by make eco-start-hashes: final DEF files, relative to the build folder
d8e7b1bb8f07582f4a83f050467c0ea0c6c103736dab975a3e51cb3b60ed2516  sgx_tile/final.def
80c8134af31f992bdade312973c824c226a5f9ad835fe378a57e8a62a9e45a24  sgx_top/final.def
