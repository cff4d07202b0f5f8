# Written by make eco-start-hashes: final DEF files, relative to the build folder
d8e7b1bb8f07582f4a83f050467c0ea0c6c103736dab975a3e51cb3b60ed2516  sgx_tile/final.def
e798ee07f20ec106c4660a7d5756408026006b4a6dc6780f01a7902dfc4eeeb1  sgx_top/final.def
