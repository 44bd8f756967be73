a4c22b9e57edf5de4c16d951ae09aa2d417cb17cc04fe48b6598c1d5f5848296  build/flow/12_eco.def
