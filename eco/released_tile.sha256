015e17ec31b559c53e8c9cf82ce6abb20414ecd215da7e4d0cbd68cbb09f1a1b  build/spmm_tile/final.def
