d2caaecdce60abd8e857a5bae377d5bba9f4c59879355bcbcf78293e9be4f437  build/flow/12_eco.def
