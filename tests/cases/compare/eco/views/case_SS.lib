library (case_SS) {
}
