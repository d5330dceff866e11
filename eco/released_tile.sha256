c4214966fca4cf0c0d135fd6916531c892817d5154c609425251f1a901db9731  build/spmm_tile/final.def
