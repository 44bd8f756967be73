4ccebae448e89df7a43b8ced440c99bcf1ace314e822b33256e67f4cf070b520  build/flow/12_eco.def
