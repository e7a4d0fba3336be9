{"Total": {"total": 0.040}}
