library (mvu_stripe_slow) {
  cell (mvu_stripe) { }
}
