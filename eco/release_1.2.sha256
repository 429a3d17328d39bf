6ff9191bc9c455f6f258dfc4b8be5907a3553a648938e18b7cdd15e10efaab91  build/final/marsabit_shb.def
