34115ba976b650e67308570ba6f82c19  build/flow/final/anchovy_wlb.def
