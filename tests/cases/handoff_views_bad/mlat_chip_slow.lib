library (mlat_chip_slow) {
}
