{"Total": {"total": 0.0408}}
