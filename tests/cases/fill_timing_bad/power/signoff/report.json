{
  "figures": {"power_mw": 40.0, "ir_drop_pct": 1.0},
  "checks": {"power": {"status": "pass"}, "ir": {"status": "pass"}}
}
