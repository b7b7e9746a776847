{
  "top": "meq",
  "files": [
    "tests/cases/xprop_sim/meq.sv"
  ]
}
