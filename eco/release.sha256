382e8ac7e86c883c3767dc89903a19c4147e905f32ad44909fa84735cc57ccc7  build/flow/final/manadora_cep.def
091a6d24137efc1450965aa3ea02e401c87e052c88af35fb187637af7c02fa2c  build/flow/final/manadora_cep.gds
