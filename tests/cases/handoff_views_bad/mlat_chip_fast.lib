library (mlat_chip_fast) {
}
