f108429c300a7df6fcf98dd13081ad8a1d89906480571df69a23e0a9c54286cd  sgx_tile/final.def
bf2455ec18d365579bf404bf592ea357b108a1aa78bd3d662d0880aec9ed50b0  sgx_top/final.def
