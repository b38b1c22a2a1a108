library (mlat_chip_typ) {
}
