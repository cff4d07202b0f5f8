# Written by make eco-start-hashes: final DEF files, relative to the build folder
baa2276f0bd860f764eeeb1a37b9fa0afe59fbe34d8add17e1344ca410589832  sgx_tile/final.def
67062a4dc17950de370921f45b0a06b1baf2ccb3fb1a9a46f8a89193ddc1e5d6  sgx_top/final.def
