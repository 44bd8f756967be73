87dd9601f28e444454f438b023cb8f98ff7539ac5785eb44efe7e2332e2a17b7  build/flow-compact/12_eco.def
