b860ff22171f465586bce3b9e27589e1ad5e32766fdce951def176dab4b28447  build/final/marsabit_shb.def
