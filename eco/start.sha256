# Written by make eco-start-hashes: final DEF files, relative to the build folder
d8e7b1bb8f07582f4a83f050467c0ea0c6c103736dab975a3e51cb3b60ed2516  sgx_tile/final.def
87dae4d597fb156a835920677dc625b251ad265e99db7c2bc6987908af6d6bef  sgx_top/final.def
