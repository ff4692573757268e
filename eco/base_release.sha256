84ca1fb29b3025e0d69f6d8eb4b65f369e617bd9d0666804c9d8805e9d2088a9  build/orfs/results/asap7/psw/base/6_final.def
