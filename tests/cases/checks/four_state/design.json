{
  "top": "minicoy_ice",
  "files": ["tests/cases/checks/four_state/unreset_irq.sv"],
  "inc": []
}
